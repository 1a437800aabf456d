Hold cells by class
===================

Release 1.4's layout (run 29) carries 10,411 hold cells. The table sorts them
by the stage that added them and by the pin at which each cell's path ends.
They were counted by ``scripts/hold_cells.py``, which ``make hold-cells`` runs
on the final layout:

.. code-block:: text

   python3 scripts/hold_cells.py --def build/final/sculptor_bse.def \
       --tree-def build/layout/5_cts.def --tree-log build/layout/logs/5_cts.log \
       --lef $(CHECK_LEFS)

.. list-table::
   :header-rows: 1

   * - Stage
     - Scan links
     - SRAM pins
     - Data paths
     - All
   * - Clock tree, hold repair
     - 4,326
     - 140
     - 1,337
     - 5,803
   * - Clock tree, setup repair
     - 44
     - 0
     - 6
     - 50
   * - ECO
     - 3,101
     - 30
     - 1,427
     - 4,558
   * - All
     - 7,471
     - 170
     - 2,770
     - 10,411

Scan links make up 72% of the cells (7,471), and SRAM pins take 1.6% (170).

How the cells are found
-----------------------

The timing repair names every buffer that it inserts for hold ``hold`` followed
by a number, and the ECO stage names its own delay cells ``eco_hold``, of
which release 1.4 has none. A hold cell that is already in the clock tree
stage's layout was added by that stage, and every other one by the ECO, since
the routing stage adds only fillers. The clock tree stage's log gives the count of
its hold repair (``hold repair: 5803 cells added``). Its setup repair runs first
and also inserts hold buffers, 50 of them on release 1.4 (BUFx2 and BUFx4,
because the HB cells are freed only for the hold repair). The script takes the
highest-numbered cells of the stage as the hold repair's. The 5,803 and 4,558
of the stage logs therefore add up to 10,361, and the setup repair's 50 make
up the 10,411.

How the cells are classed
-------------------------

Each hold cell is followed forward through any further hold cells to the pins
where its path ends. A cell is an SRAM pin cell when one of those pins is on a
``fakeram7_256x32``, a scan link when one is the SI pin of a scan flop, and a
data path cell otherwise. The class is taken at the first pin past the hold
cells, so a cell ahead of logic that feeds an SRAM counts as a data path. On
release 1.4, 171 cells reach both a scan flop's SI pin and a data pin, and
count as scan links.

The script stops with an error on a missing file, a DEF that is cut off, has
no END DESIGN, holds fewer statements than a section declares or has a
connection it cannot read, a component whose master no LEF holds, or a
clock tree stage log without exactly one count of the hold repair.

Data-path cells by clock branch
-------------------------------

From release 1.6 on, ``make hold-cells`` also parts the data-path cells by the
clock branches of the registers that launch and capture through them, and
writes the cells between branches by the branch that captures to
``build/hold_cells/branches.csv``, which the clock report joins to its list of
spread branches. A register's branch is the nearest clock gate above its clock
pin, followed through buffers and inverters, or the free-running part. A hold
cell's launch registers are those that reach its input through logic, and its
capture registers, SRAMs and gates are those that its output reaches. A cell
is at a port when a port launches or captures through it, in one branch when
every launch and capture register hangs on the same branch, and between
branches otherwise; only the last class needs skew to exist.

.. list-table:: Data-path hold cells by branch class
   :header-rows: 1

   * - Layout
     - One branch
     - Between branches
     - At a port
     - Data paths
   * - 1.0 GHz, release 1.5 (run 31)
     - 0
     - 1,965
     - 805
     - 2,770
   * - 1.0 GHz, release 1.6 (trial F, run 32)
     - 0
     - 1,918
     - 886
     - 2,804
   * - 1.2 GHz, release 1.5 (run 31)
     - 0
     - 2,263
     - 913
     - 3,176
   * - 1.2 GHz, release 1.6 (trial C, run 32)
     - 0
     - 1,859
     - 997
     - 2,856

None of these layouts has a data-path cell inside one branch, where launch
and capture share the tree down to their last buffers.
The stage tables of release 1.6 are in ``runs/release_1.6.rst``. Besides the
errors above, the script stops on a hold cell without an input A, or without
a launch or a capture register.

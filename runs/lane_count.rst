Lane count
==========

The plan chooses ``LANES`` among 6, 7, 8, 10 and 11 as the count whose
synthesis lies nearest 52,000 cells. ``make lanes`` synthesizes each count and
``scripts/lanes_trials.py`` writes ``lanes_trials.csv``. On the RTL of
``98f0748`` the counts were these.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Cell area (µm²)
     - Cycles between REs
   * - 6
     - 67,310
     - 18,938
     - 10,831
     - 11
   * - 7
     - 72,432
     - 20,072
     - 11,614
     - 10
   * - 8
     - 75,943
     - 20,956
     - 12,203
     - 8
   * - 10
     - 85,415
     - 23,174
     - 13,655
     - 7
   * - 11
     - 89,606
     - 24,108
     - 14,325
     - 6

Six lanes lie nearest, so ``LANES`` is 6 and an RE may come every 11 cycles.
An earlier trial on the RTL before the path fixes of ``98f0748`` gave the same
order (63,021 cells at six lanes and 71,365 at eight).

The locked goal ``bench_re_interval_cycles`` allows at most 8 cycles, which
only eight lanes or more can meet. The requirements accept 6 to 12 lanes after
trial synthesis, so the goal stays open in ``signoff/pending`` with the
measured 11 cycles.

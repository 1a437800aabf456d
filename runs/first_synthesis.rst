First synthesis at eight lanes
==============================

The first synthesis of the whole design with ``LANES = 8`` gave 71,373 cells,
17,776 of them registers, and 11,199 µm² of standard cells beside the eight
SRAMs. The plan had estimated about 52,000 cells and 12,900 registers. The lanes
take most of the difference: each lane holds about 1,400 registers and 5,500
cells, because every lane keeps two copies of its codebook rows, its
accumulators, its output buffer and a seven-stage step pipeline.

The netlist was placed on an outline sized from its area after the scan swap,
212.9 by 133.1 µm of core at 54%. Placed setup missed by 28 ps (TNS −319 ps over
25 end points). The worst paths ended at the lanes' 181/256 scaling, a ripple
of about 18 full adders, followed by the derotation multiplier at −17 ps.
Global routing found no overflow, with 15% of the tracks used and M4 and M6
the busiest layers at about 21%.

This run was made on the working RTL shortly before it was first committed, so
its figures are not tied to a commit. It set the lane count trials of
``lane_count.rst`` going.

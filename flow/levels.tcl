# Settings of each level

# Both levels order each scan chain by clock branch, which cuts the hold cells on scan links, and let
# their hold repairs keep 25 ps of setup slack, because a hold cell at a register's output or a data pin
# also delays the long path through it (runs/release_1.5.rst, runs/release_1.6.rst). The 1.2 GHz level
# also repairs setup past the sign-off margin in the clock tree stage, because hold repair there took up
# to 19 ps of setup back on the first layouts at 833 ps, and clones the clock gates of spread branches
# (flow/gate_clones.tcl: link distance 20 um, reach 40 um, at least 2 sinks), which took its skew at SS
# from 70 to 38 ps. At 1.0 GHz the clones gave more hold cells and less setup slack, so that level keeps
# its gates whole.
set level [setting LAYOUT_LEVEL sculptor_bse]
switch -- $level {
  sculptor_bse {
    set cts_setup_margin 0
    set eco_setup_margin 25
    set scan_order_by_branch 1
    set hold_setup_floor {-setup_margin 25}
    set unit_regions {}
    set gate_clones {}
  }
  sculptor_bse_1200 {
    set cts_setup_margin 40
    set eco_setup_margin 40
    set scan_order_by_branch 1
    set hold_setup_floor {-setup_margin 25}
    # A trial may name a file of unit regions (flow/trials). The level keeps none, because both trials
    # cost timing and wire at placement (runs/release_1.5.rst).
    set unit_regions {}
    set gate_clones {20 40 2}
    if {[info exists ::env(LAYOUT_TRIAL_REGIONS)]} {
      source $::env(LAYOUT_TRIAL_REGIONS)
    }
  }
  default {
    error "LAYOUT_LEVEL must be sculptor_bse or sculptor_bse_1200, not '$level'"
  }
}
puts "layout settings of level $level"

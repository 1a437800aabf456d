# Options of the place and route tool beyond OpenROAD's commands
# tools/layout.mk hands this file to every layout script as LAYOUT_TOOL_OPTIONS. It sets
# layout_tool_options, a dict from a step of the layout scripts to the options that laypnr adds to
# that step's command. The scripts read them with tool_options (flow/setup.tcl); in plain OpenROAD,
# without this file, each step runs its command as OpenROAD has it.

# Clock tree (flow/cts.tcl, clock_tree_synthesis)
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and it keeps about 48 ps back
# for that. At a bound of 30 ps it reported the bound used up by that reserve (CTS-0911) and named
# 57 ps as the bound that leaves room, which is set here. The registers on port paths must stay within
# 30 ps of the mean arrival, as the port budgets assume and sign-off checks; on the layouts of the
# power recovery they stayed within 12 ps (runs/recovery.rst).
# -no_gate_clones keeps each clock gate whole, so the forward pipe keeps its one always-enabled gate
# and a branch of its own; the 1.2 GHz level clones the gates of spread branches itself
# (flow/gate_clones.tcl).
# At the 1.0 GHz level the leaves aim at a slew of 45 ps at the registers, where laypnr picked 32.3 ps
# from the libraries: 253 of its leaf buffers in gated branches were BUFx12f, which took 0.50 mW of
# internal power in data set 1's load. At 45 ps the load fell by 0.39 mW, skew at SS from 42.4 to
# 34.2 ps, and the largest clock slew at TT stayed at 49.8 ps against the limit of 60 ps; at 40 ps,
# hold at FF fell to +4.9 ps (runs/release_1.6.rst, trials F and G).
dict set layout_tool_options cts_tree {-max_skew 57 -no_gate_clones}
if {![info exists ::env(LAYOUT_LEVEL)] || $::env(LAYOUT_LEVEL) eq "sculptor_bse"} {
  dict set layout_tool_options cts_tree {-max_skew 57 -no_gate_clones -max_slew 45}
}

# Hold repair after the tree (flow/cts.tcl, repair_timing -hold)
# -hold_missed_only pads only endpoints below the margin, and leaves those that meet it alone.
dict set layout_tool_options cts_hold {-hold_missed_only}

# Setup repair on the routed layout (flow/eco.tcl, repair_timing -setup)
# -few_cells limits the repair to a few cells at a time, and -skip_cell_moves keeps every cell in its
# place, so that most routes stand.
dict set layout_tool_options eco_setup {-few_cells -skip_cell_moves}

# Hold repair on the routed layout (flow/eco.tcl, repair_timing -hold)
# -hold_missed_only pads only endpoints below the margin. -hold_beyond 8 aims each repaired endpoint
# 8 ps past the margin, for the nets that are routed again after the ECO.
dict set layout_tool_options eco_hold {-hold_missed_only -hold_beyond 8}

# Sizing and buffering at the 1.2 GHz level (set_opt_config in flow/setup.tcl)
# Repair reported that 1% of the period was worth 2.9% of area on the first layout at 833 ps, with a
# third of the core free, and named 10 to 30 as the price where area counts for little.
if {[info exists ::env(LAYOUT_LEVEL)] && $::env(LAYOUT_LEVEL) eq "sculptor_bse_1200"} {
  dict set layout_tool_options opt_config {-area_per_period 20}
}

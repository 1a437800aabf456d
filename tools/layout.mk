# Layout rules

# Place and route tool, pinned to eight threads so that runs repeat
LAYOUT_TOOL := laypnr
LAYOUT_THREADS := 8
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)
LAYOUT_LOGS := $(LAYOUT_DIR)/logs

# laypnr's options beyond OpenROAD's commands, handed to the layout scripts by step
LAYOUT_TOOL_OPTIONS := tools/layout_options.tcl

# Run one stage of the flow
# $(1) is the stage, $(2) the script and $(3) the database it starts from. Each run keeps its log and its
# wall time and peak memory, and a failed stage leaves no database behind.
define layout_stage
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout stage $(1) from $(if $(3),$(3),$(LAYOUT_NETLIST))"
	@rm -f $(LAYOUT_DIR)/$(1).odb
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_INPUT=$(3) LAYOUT_LEVEL=$(LEVEL) \
		LAYOUT_TOOL_OPTIONS=$(LAYOUT_TOOL_OPTIONS) \
		FLOW_HOME=$(FLOW_HOME) /usr/bin/time -f "$(1) %e s %M kB" -o $(LAYOUT_LOGS)/$(1).time \
		$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit $(2) \
		> $(LAYOUT_LOGS)/$(1).log 2>&1 || { grep -v "ORD-2011\|PPL-0070" $(LAYOUT_LOGS)/$(1).log | tail -20; rm -f $(LAYOUT_DIR)/$(1).odb; exit 1; }
	@cat $(LAYOUT_LOGS)/$(1).time
endef

# Stamp each stage's scripts by content
$(LAYOUT_DIR)/floorplan.sha: FORCE
	$(call content_stamp,$@,flow/setup.tcl flow/levels.tcl flow/floorplan.tcl)

$(LAYOUT_DIR)/scan_swap.sha: FORCE
	$(call content_stamp,$@,flow/setup.tcl flow/levels.tcl flow/scan_swap.tcl)

$(LAYOUT_DIR)/pdn.sha: FORCE
	$(call content_stamp,$@,flow/setup.tcl flow/levels.tcl flow/pdn.tcl)

$(LAYOUT_DIR)/place.sha: FORCE
	$(call content_stamp,$@,flow/setup.tcl flow/levels.tcl flow/place.tcl flow/spares.tcl flow/clock_trunk.tcl $(LAYOUT_SDC) $(LAYOUT_TOOL_OPTIONS))

$(LAYOUT_DIR)/cts.sha: FORCE
	$(call content_stamp,$@,flow/setup.tcl flow/levels.tcl flow/corners.tcl flow/scan_enable.tcl flow/gate_clones.tcl flow/cts.tcl $(LAYOUT_SDC) $(LAYOUT_TOOL_OPTIONS))

$(LAYOUT_DIR)/route.sha: FORCE
	$(call content_stamp,$@,flow/setup.tcl flow/levels.tcl flow/corners.tcl flow/scan_enable.tcl flow/route.tcl $(LAYOUT_SDC))

$(LAYOUT_DIR)/eco.sha: FORCE
	$(call content_stamp,$@,flow/setup.tcl flow/levels.tcl flow/corners.tcl flow/scan_enable.tcl flow/eco.tcl $(LAYOUT_SDC) $(LAYOUT_TOOL_OPTIONS))

$(LAYOUT_DIR)/final.sha: FORCE
	$(call content_stamp,$@,scripts/stream_gds.py scripts/design_files.py)

# Stages, each from the database of the one before
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_DIR)/floorplan.sha
	$(call layout_stage,1_floorplan,flow/floorplan.tcl,)

$(LAYOUT_DIR)/2_scan_swap.odb: $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/scan_swap.sha
	$(call layout_stage,2_scan_swap,flow/scan_swap.tcl,$<)

$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/2_scan_swap.odb $(LAYOUT_DIR)/pdn.sha
	$(call layout_stage,3_pdn,flow/pdn.tcl,$<)

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/3_pdn.odb $(LAYOUT_DIR)/place.sha
	$(call layout_stage,4_place,flow/place.tcl,$<)

$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/4_place.odb $(LAYOUT_DIR)/cts.sha
	$(call layout_stage,5_cts,flow/cts.tcl,$<)

$(LAYOUT_DIR)/6_route.odb: $(LAYOUT_DIR)/5_cts.odb $(LAYOUT_DIR)/route.sha
	$(call layout_stage,6_route,flow/route.tcl,$<)

# ECO on the routed layout
# By default it reads the routing stage's own extraction for every corner. ECO_SPEF_DIR can name
# sign-off's parasitics instead, one SPEF a corner.
ECO_INPUT ?= $(LAYOUT_DIR)/6_route.odb
ECO_SPEF_DIR ?=
ECO_SPEF := $(if $(ECO_SPEF_DIR),$(foreach corner,SS TT FF,$(ECO_SPEF_DIR)/$(corner).spef),$(basename $(ECO_INPUT)).spef)

$(LAYOUT_DIR)/6_route.spef: $(LAYOUT_DIR)/6_route.odb ;

$(LAYOUT_DIR)/7_eco.odb: export LAYOUT_SPEF_DIR = $(ECO_SPEF_DIR)
$(LAYOUT_DIR)/7_eco.odb: export LAYOUT_SPEF = $(if $(ECO_SPEF_DIR),,$(ECO_SPEF))
$(LAYOUT_DIR)/7_eco.odb: $(ECO_INPUT) $(ECO_SPEF) $(LAYOUT_DIR)/eco.sha
	$(call layout_stage,7_eco,flow/eco.tcl,$<)

# Results under the names the build expects
$(FLOORPLAN_DEF): $(LAYOUT_DIR)/3_pdn.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/3_pdn.def $@

$(PLACED_DEF): $(LAYOUT_DIR)/4_place.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/4_place.def $@

$(PLACED_NETLIST): $(PLACED_DEF)
	cp $(LAYOUT_DIR)/4_place.v $@

# Final layout
# FINAL_STAGE names the routed stage that sign-off reads (7_eco after an ECO). The SRAM has no layout in
# the platform, so it stays an empty cell in the GDS and sign-off takes it as a black box.
FINAL_STAGE ?= 7_eco
FINAL_CELL_GDS := $(foreach flavour,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FINAL_DEF): $(LAYOUT_DIR)/$(FINAL_STAGE).odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/$(FINAL_STAGE).def $@

$(FINAL_GDS): $(FINAL_DEF) $(LAYOUT_DIR)/final.sha
	@mkdir -p $(LAYOUT_LOGS)
	@rm -f $@
	/usr/bin/time -f "final_gds %e s %M kB" -o $(LAYOUT_LOGS)/final_gds.time \
		$(PYTHON) scripts/stream_gds.py --def $(FINAL_DEF) --lef $(CHECK_LEFS) --gds $(FINAL_CELL_GDS) \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(TOP) --empty fakeram7_256x32 --output $@ \
		> $(LAYOUT_LOGS)/final_gds.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/final_gds.log; rm -f $@; exit 1; }
	@tail -3 $(LAYOUT_LOGS)/final_gds.log
	@cat $(LAYOUT_LOGS)/final_gds.time

# Clock tree, routing and ECO stages, with the SLVT share of each
.PHONY: cts route final eco
cts: $(LAYOUT_DIR)/5_cts.odb
	$(PYTHON) scripts/slvt_share.py --lef $(CHECK_LEFS) --def $(LAYOUT_DIR)/5_cts.def --max-share 25

route: $(LAYOUT_DIR)/6_route.odb
	$(PYTHON) scripts/slvt_share.py --lef $(CHECK_LEFS) --def $(LAYOUT_DIR)/6_route.def --max-share 25

final: $(FINAL_DEF) $(FINAL_GDS)

eco: $(LAYOUT_DIR)/7_eco.odb
	$(PYTHON) scripts/slvt_share.py --lef $(CHECK_LEFS) --def $(LAYOUT_DIR)/7_eco.def --max-share 25

# Floorplan and scan targets of the placed design
.PHONY: floorplan-check placement-picture
FLOORPLAN_CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef

floorplan-check: $(LAYOUT_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --lef $(FLOORPLAN_CHECK_LEFS) \
		--swapped $(LAYOUT_DIR)/2_scan_swap.def --placed $(LAYOUT_DIR)/4_place.def \
		--chains $(LAYOUT_DIR)/scan_chains.txt --flow flow

# Picture of the placement
placement-picture: $(LAYOUT_DIR)/placement.png

$(LAYOUT_DIR)/placement.png: $(LAYOUT_DIR)/4_place.odb scripts/placement_picture.tcl
	LAYOUT_DIR=$(LAYOUT_DIR) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit scripts/placement_picture.tcl > $(LAYOUT_LOGS)/placement_picture.log 2>&1 \
		|| { tail -20 $(LAYOUT_LOGS)/placement_picture.log; exit 1; }
	@echo "wrote $@"

# Pitohui-RPE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

BUILD := build/rpe
LIB_DIR := build/lib
THREADS := 8
OPENROAD := openroad -threads $(THREADS) -exit -no_init
CONFIG := signoff/rpe.toml

MACROS := fakeregfile_128x64 fakeram_256x64 fakeram7_128x64
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
DESIGN_FILES := $(shell printf 'package require json\nputs [join [dict get [json::json2dict [read [open design.json]]] files]]\n' | tclsh)
KIT := FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS)

# Each stage's stamp holds a hash of its inputs and changes only with their content.
STAMP := flow/scripts/stamp.sh

.PHONY: all lib synth floorplan place cts grt route eco final gds picture grid-picture placed-picture outline bumps check-floorplan \
	check-floorplan-selftest early ir-early signoff-function model sweep xcheck scan-sim scan-sim-selftest ci ci-layout clean FORCE

all: place

# Plain folders, since CI starts without build/
$(BUILD) $(LIB_DIR):
	mkdir -p $@

# macro Liberty without internal power
lib: $(MACRO_LIBS)

$(LIB_DIR)/lib.hash: FORCE | $(LIB_DIR)
	@$(STAMP) $@ flow/scripts/macro_liberty.tcl FLOW_HOME=$(FLOW_HOME)

$(MACRO_LIBS) &: $(LIB_DIR)/lib.hash
	tclsh flow/scripts/macro_liberty.tcl $(LIB_DIR) $(MACROS)

# synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.hash: $(MACRO_LIBS) FORCE | $(BUILD)
	@$(STAMP) $@ flow/rpe/synth.tcl flow/rpe/setup.tcl flow/lib/kit.tcl design.json $(DESIGN_FILES) $(MACRO_LIBS) $(KIT)

$(BUILD)/synth.v: $(BUILD)/synth.hash
	yosys -q -l $(BUILD)/synth.log -c flow/rpe/synth.tcl > /dev/null || { tail -20 $(BUILD)/synth.log; exit 1; }
	mv $@.partial $@
	cat $(BUILD)/synth_cells.rpt

# floorplan, with the scan swap and the power grid
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.hash: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $(BUILD)/synth.v flow/rpe/floorplan.tcl flow/rpe/pdn.tcl flow/rpe/setup.tcl flow/rpe/outline.tcl \
		flow/rpe/rpe_func.sdc flow/scripts/scan_swap.tcl flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/bands.tcl \
		$(MACRO_LIBS) $(KIT)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(OPENROAD) -log $(BUILD)/floorplan.log flow/rpe/floorplan.tcl > /dev/null || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	cat $(BUILD)/floorplan.rpt

# placement, with the scan chains
place: $(BUILD)/place.odb

$(BUILD)/place.hash: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan.odb flow/rpe/place.tcl flow/rpe/setup.tcl flow/rpe/outline.tcl \
		flow/rpe/rpe_func.sdc flow/scripts/scan_swap.tcl flow/lib/kit.tcl flow/lib/stage.tcl $(KIT)

$(BUILD)/place.odb: $(BUILD)/place.hash
	$(OPENROAD) -log $(BUILD)/place.log flow/rpe/place.tcl > /dev/null || { tail -20 $(BUILD)/place.log; exit 1; }
	cat $(BUILD)/place.rpt

# clock tree, with setup and hold repair at both corners
cts: $(BUILD)/cts.odb

STAGE_SCRIPTS := flow/rpe/setup.tcl flow/rpe/outline.tcl flow/rpe/rpe_func.sdc flow/lib/kit.tcl \
	flow/lib/stage.tcl flow/lib/timing.tcl $(MACRO_LIBS)

$(BUILD)/cts.hash: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $(BUILD)/place.odb flow/rpe/clock.tcl $(STAGE_SCRIPTS) $(KIT)

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(OPENROAD) -log $(BUILD)/cts.log flow/rpe/clock.tcl > /dev/null || { tail -20 $(BUILD)/cts.log; exit 1; }
	cat $(BUILD)/cts.rpt

# global route, which stops on any overflow
grt: $(BUILD)/grt.odb

$(BUILD)/grt.hash: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/cts.odb flow/rpe/global_route.tcl flow/rpe/shift_hold.tcl flow/rpe/rpe_shift.sdc \
		$(STAGE_SCRIPTS) $(KIT)

$(BUILD)/grt.odb: $(BUILD)/grt.hash
	$(OPENROAD) -log $(BUILD)/grt.log flow/rpe/global_route.tcl > /dev/null || { tail -20 $(BUILD)/grt.log; exit 1; }
	cat $(BUILD)/grt.rpt
	$(OPENROAD) -log $(BUILD)/grt_shift.log flow/rpe/shift_hold.tcl > /dev/null || { tail -20 $(BUILD)/grt_shift.log; exit 1; }
	cat $(BUILD)/grt_shift.rpt

# Detailed route runs alone, so it gets 14 of the machine's 15 cores, pinned
# like the rest. At eight threads it took 1 hour 46 minutes and kept 7.2
# cores busy on average.
route: $(BUILD)/route.odb

ROUTE_THREADS := 14

$(BUILD)/route.hash: $(BUILD)/grt.odb FORCE
	@$(STAMP) $@ $(BUILD)/grt.odb flow/rpe/route.tcl $(STAGE_SCRIPTS) $(KIT) ROUTE_THREADS=$(ROUTE_THREADS)

$(BUILD)/route.odb: $(BUILD)/route.hash
	openroad -threads $(ROUTE_THREADS) -exit -no_init -log $(BUILD)/route.log flow/rpe/route.tcl > /dev/null \
		|| { tail -20 $(BUILD)/route.log; exit 1; }
	cat $(BUILD)/route.rpt

# Port register clocks, slew, setup and hold repaired on the routed database,
# rerouting the nets it changes: extraction, repair and routing each in a
# session of their own. Each round is followed by Vt swaps on parasitics
# extracted from its wires, which close small misses that its rerouting left
# without changing a wire. The second round repairs what is left after the
# first round's swaps. A round whose starting layout already meets setup,
# hold and the slew and capacitance limits by 1 ps, with no port register
# late, repairs and reroutes nothing and keeps that layout. The final stage
# starts from the second round's swaps.
eco: $(BUILD)/vt_swap2.odb

# The ECO's router runs alone and sweeps the whole block three times for a
# few thousand nets, so it gets more threads, pinned like the rest: 14 of the
# machine's 15 cores (at 12, the first sweep of the third closure run's second
# round kept 10.5 cores busy on average over 26 minutes). Its first try keeps
# the wires of every net that the repair left alone. Should it stop on a pin
# that it finds no access point for (DRT-1231), every signal net is routed
# again on its guides, and from fresh global routes only if that fails
# (flow/scripts/eco_route.sh).
ECO_ROUTE_THREADS := 14

# $(1): the round's database, $(2): the database it starts from
define eco_round
$(BUILD)/$(1).hash: $(BUILD)/$(2).odb FORCE
	@$$(STAMP) $$@ $(BUILD)/$(2).odb flow/rpe/eco.tcl flow/rpe/rpe_shift.sdc flow/scripts/eco_route.sh $$(STAGE_SCRIPTS) $$(KIT) \
		ECO_ROUTE_THREADS=$$(ECO_ROUTE_THREADS)

$(BUILD)/$(1).odb: $(BUILD)/$(1).hash
	for step in extract shift repair; do \
		ECO_STEP=$$$$step ECO_FROM=$(2) ECO_NAME=$(1) $$(OPENROAD) -log $(BUILD)/$(1)_$$$$step.log flow/rpe/eco.tcl > /dev/null \
			|| { tail -20 $(BUILD)/$(1)_$$$$step.log; exit 1; }; \
	done
	bash flow/scripts/eco_route.sh $(BUILD) $(1) $(2) $$(ECO_ROUTE_THREADS)
	cat $(BUILD)/$(1).rpt
endef
# Vt swaps on a round's result, timed on parasitics extracted from its
# wires, for the setup and hold misses that its rerouting left. A swap keeps
# every wire, so nothing is rerouted. $(1): the stage's database, $(2): the
# round's.
define vt_swap_stage
$(BUILD)/$(1).hash: $(BUILD)/$(2).odb FORCE
	@$$(STAMP) $$@ $(BUILD)/$(2).odb flow/rpe/eco.tcl flow/rpe/vt_swap.tcl $$(STAGE_SCRIPTS) $$(KIT)

$(BUILD)/$(1).odb: $(BUILD)/$(1).hash
	ECO_STEP=extract ECO_FROM=$(2) ECO_NAME=$(1) $$(OPENROAD) -log $(BUILD)/$(1)_extract.log flow/rpe/eco.tcl \
		> /dev/null || { tail -20 $(BUILD)/$(1)_extract.log; exit 1; }
	VT_SWAP_FROM=$(2) VT_SWAP_NAME=$(1) $$(OPENROAD) -log $(BUILD)/$(1).log flow/rpe/vt_swap.tcl > /dev/null \
		|| { tail -20 $(BUILD)/$(1).log; exit 1; }
	cat $(BUILD)/$(1).rpt
endef
$(eval $(call eco_round,eco,route))
$(eval $(call vt_swap_stage,vt_swap1,eco))
$(eval $(call eco_round,eco2,vt_swap1))
$(eval $(call vt_swap_stage,vt_swap2,eco2))

# filler, final database, DEF, netlist, SDC and parasitics, then timing in one session
# for each mode and corner
final: $(BUILD)/final.odb $(BUILD)/final.rpt

$(BUILD)/final.hash: $(BUILD)/vt_swap2.odb FORCE
	@$(STAMP) $@ $(BUILD)/vt_swap2.odb flow/rpe/final.tcl $(STAGE_SCRIPTS) $(KIT)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.sdc $(BUILD)/final.spef &: $(BUILD)/final.hash
	$(OPENROAD) -log $(BUILD)/final.log flow/rpe/final.tcl > /dev/null || { tail -20 $(BUILD)/final.log; exit 1; }

FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(BUILD)/final_$(mode)_$(corner).rpt))

$(FINAL_TIMING): $(BUILD)/final_%.rpt: $(BUILD)/final.odb $(BUILD)/final.spef flow/rpe/rpe_func.sdc flow/rpe/rpe_shift.sdc
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		$(OPENROAD) -log $(BUILD)/final_$*.log flow/rpe/final.tcl > /dev/null || { tail -20 $(BUILD)/final_$*.log; exit 1; }

$(BUILD)/final.rpt: $(FINAL_TIMING)
	cat $^ > $@
	cat $@

# GDS from the final DEF, with the kit's cells
PYTHON_EXE ?= python3
PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(shell printf 'source flow/rpe/setup.tcl\nsource flow/lib/kit.tcl\nputs [cell_lefs]\n' | tclsh)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(BUILD)/final.gds

$(BUILD)/gds.hash: $(BUILD)/final.def FORCE
	@$(STAMP) $@ $(BUILD)/final.def flow/scripts/stream_gds.py $(PLATFORM)/KLayout/asap7.lyt $(LAYOUT_LEFS) $(CELL_GDS) $(KIT)

# The kit has no layout for the fakeram and fakeregfile macros, so they stay empty cells.
$(BUILD)/final.gds: $(BUILD)/gds.hash
	$(PYTHON_EXE) flow/scripts/stream_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(LAYOUT_LEFS) \
		--gds $(CELL_GDS) --top rpe --allow-empty 'fake.*' $(BUILD)/final.def $(BUILD)/final.partial.gds > $(BUILD)/gds.log \
		|| { tail -20 $(BUILD)/gds.log; exit 1; }
	mv $(BUILD)/final.partial.gds $@
	tail -1 $(BUILD)/gds.log

# layout picture for the README, with the macros, straps and pins from the final DEF
picture: $(BUILD)/layout.png

PICTURE_SCRIPTS := flow/scripts/layout_png.py flow/scripts/layout_def.py

$(BUILD)/picture.hash: $(BUILD)/final.gds $(BUILD)/final.def FORCE
	@$(STAMP) $@ $(BUILD)/final.gds $(BUILD)/final.def $(PICTURE_SCRIPTS) $(PLATFORM)/KLayout/asap7.lyp $(LAYOUT_LEFS)

$(BUILD)/layout.png: $(BUILD)/picture.hash
	$(PYTHON_EXE) flow/scripts/layout_png.py --lef $(LAYOUT_LEFS) --layers $(PLATFORM)/KLayout/asap7.lyp \
		--def $(BUILD)/final.def $(BUILD)/final.gds $@

# power grid picture for the plan: the M8 and M9 meshes with the bumps and sign-off's feed points, and M5 to M7
grid-picture: $(BUILD)/grid.png

$(BUILD)/grid.hash: $(BUILD)/final.def FORCE
	@$(STAMP) $@ $(BUILD)/final.def flow/scripts/grid_png.py $(PICTURE_SCRIPTS) flow/rpe/bumps.csv \
		signoff/rpe_bumps.toml $(LAYOUT_LEFS)

$(BUILD)/grid.png: $(BUILD)/grid.hash
	$(PYTHON_EXE) flow/scripts/grid_png.py --lef $(LAYOUT_LEFS) --def $(BUILD)/final.def --bumps flow/rpe/bumps.csv \
		--sources signoff/rpe_bumps.toml $@

# placed layout picture, until the routed GDS exists
placed-picture: $(BUILD)/placed.png

$(BUILD)/placed.def: $(BUILD)/place.odb
	printf 'read_db $(BUILD)/place.odb\nwrite_def $@\n' > $(BUILD)/placed_def.tcl
	$(OPENROAD) $(BUILD)/placed_def.tcl > $(BUILD)/placed_def.log

$(BUILD)/placed.gds: $(BUILD)/placed.def
	$(PYTHON_EXE) flow/scripts/stream_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(LAYOUT_LEFS) \
		--gds $(CELL_GDS) --top rpe --allow-empty 'fake.*' $< $@ > $(BUILD)/placed_gds.log

$(BUILD)/placed.png: $(BUILD)/placed.gds
	$(PYTHON_EXE) flow/scripts/layout_png.py --lef $(LAYOUT_LEFS) --layers $(PLATFORM)/KLayout/asap7.lyp \
		--def $(BUILD)/placed.def $< $@

# Outline and bump map are committed: rederive them when the measured area moves.
outline: $(BUILD)/synth.v
	$(OPENROAD) flow/scripts/derive_outline.tcl | tail -1

bumps: $(BUILD)/floorplan.odb
	tclsh flow/scripts/bump_map.tcl
	$(OPENROAD) flow/scripts/bump_sources.tcl | tail -2

# Checks of the placed database. CI runs the four of them side by side
# beside the function checks, each on fewer threads.
PLACED_CHECK_THREADS ?= $(THREADS)
EARLY_JOBS ?= 8
PLACED_CHECK_OPENROAD := openroad -threads $(PLACED_CHECK_THREADS) -exit -no_init

# floorplan and scan targets, and a wrong setting that the check must refuse
check-floorplan: $(BUILD)/place.odb
	$(PLACED_CHECK_OPENROAD) flow/scripts/check_floorplan.tcl

check-floorplan-selftest: $(BUILD)/place.odb
	printf 'source flow/rpe/setup.tcl\nset max_signal_layer M8\n' > $(BUILD)/wrong_setup.tcl
	if RPE_SETUP=$(BUILD)/wrong_setup.tcl $(PLACED_CHECK_OPENROAD) flow/scripts/check_floorplan.tcl > $(BUILD)/selftest.log 2>&1; then \
		echo "check_floorplan passed a signal layer of M8"; exit 1; fi
	grep -q "signal layers" $(BUILD)/selftest.log
	@echo "check_floorplan refused the wrong setting"

# constraints and taps on the placed database
early: $(BUILD)/place.odb $(MACRO_LIBS)
	signoff run $(CONFIG) --early $(BUILD)/place.odb -j $(EARLY_JOBS)

# IR drop at estimated peak currents, fed only from the bumps
ir-early: $(BUILD)/ir_early.rpt

$(BUILD)/ir_early.hash: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $(BUILD)/place.odb flow/scripts/ir_early.tcl flow/rpe/setup.tcl flow/rpe/bumps.csv \
		flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/bumps.tcl $(KIT) PLACED_CHECK_THREADS=$(PLACED_CHECK_THREADS)

$(BUILD)/ir_early.rpt: $(BUILD)/ir_early.hash
	$(PLACED_CHECK_OPENROAD) -log $(BUILD)/ir_early.log flow/scripts/ir_early.tcl > /dev/null \
		|| { tail -20 $(BUILD)/ir_early.log; exit 1; }
	cat $@

signoff-function: $(MACRO_LIBS)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

model:
	bash model/run.sh

# every bench run for seeds 1 to SEEDS, JOBS at a time
SEEDS ?= 70
JOBS ?= 3

sweep:
	bash tests/sweep/run.sh -n $(SEEDS) -j $(JOBS)

# four-state reset check of a gate-level netlist, the same one as scan-sim
.PHONY: xcheck-selftest

xcheck:
	NETLIST=$(NETLIST) bash tests/xcheck/run.sh

xcheck-selftest:
	NETLIST=$(NETLIST) bash tests/xcheck/run.sh --self-test

# scan shift simulation of a gate-level netlist (NETLIST=build/route_dev/final.v for an older run)
NETLIST ?= $(FINAL)/final.v

scan-sim:
	NETLIST=$(NETLIST) THREADS=$(THREADS) bash tests/scan/run.sh

scan-sim-selftest:
	NETLIST=$(NETLIST) THREADS=$(THREADS) bash tests/scan/run.sh --self-test

# The function checks and the flow share no files, so CI runs them side by
# side. The function checks take 6 cores, and after placement the four
# checks of the placed database share the other 9, so none waits for a slot.
ci:
	$(MAKE) -j 2 signoff-function ci-layout

ci-layout: place
	$(MAKE) -j 4 -k early check-floorplan check-floorplan-selftest ir-early EARLY_JOBS=3 PLACED_CHECK_THREADS=2

clean:
	rm -rf $(BUILD) $(LIB_DIR)

FORCE:

# Sign-off, own checks and hand-off views. FINAL names the folder of the final
# database, netlist and GDS (FINAL=build/route_dev for an older run).
.PHONY: signoff own-checks own-checks-selftest ir-scaled ir-scaled-selftest slvt-share slvt-share-selftest \
	check-outline check-outline-selftest clock-tree clock-tree-selftest views

FINAL ?= $(BUILD)
SIGNOFF_OUT ?= build/signoff/rpe
CHECKS := build/checks/$(notdir $(FINAL))
CHECK_OPENROAD := openroad -threads 4 -exit -no_init

# The whole flow to GDS, sign-off, then the checks that sign-off leaves to us.
# A FAIL from sign-off (exit 1) still lets every own check run, and the target
# then fails. The run's figures go to runs/signoff.csv. Sign-off's parallel
# jobs change no result; fewer leave memory for a routing run beside it.
SIGNOFF_JOBS := 8

signoff: gds
	status=0; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) --record || status=$$?; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: ir-scaled slvt-share check-outline clock-tree xcheck scan-sim

own-checks-selftest: ir-scaled-selftest slvt-share-selftest check-outline-selftest clock-tree-selftest xcheck-selftest

$(CHECKS) $(CHECKS)/selftest:
	mkdir -p $@

# static IR drop at 1.25 times peak, from sign-off's ir check
ir-scaled: | $(CHECKS)
	python3 flow/checks/ir_scaled.py $(SIGNOFF_OUT) --odb $(FINAL)/final.odb --report $(CHECKS)/ir_scaled.rpt

ir-scaled-selftest: | $(CHECKS)/selftest
	python3 flow/checks/raise_ir.py $(SIGNOFF_OUT)/report.json $(CHECKS)/selftest/signoff/report.json
	if python3 flow/checks/ir_scaled.py $(CHECKS)/selftest/signoff > $(CHECKS)/selftest/ir_scaled.log 2>&1; then \
		cat $(CHECKS)/selftest/ir_scaled.log; echo "ir-scaled passed a VDD drop of 2.5%"; exit 1; fi
	grep "FAIL, VDD over" $(CHECKS)/selftest/ir_scaled.log
	@echo "ir-scaled refused a VDD drop of 2.5% (3.1% at 1.25 times)"

# SLVT share of the final netlist
slvt-share: $(FINAL)/final.v
	python3 flow/checks/slvt_share.py $< --macros $(MACROS)

slvt-share-selftest: $(FINAL)/final.v | $(CHECKS)/selftest
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $< > $(CHECKS)/selftest/slvt_heavy.v
	if python3 flow/checks/slvt_share.py $(CHECKS)/selftest/slvt_heavy.v --macros $(MACROS) \
		> $(CHECKS)/selftest/slvt_share.log 2>&1; then \
		cat $(CHECKS)/selftest/slvt_share.log; echo "slvt-share passed a netlist with every RVT cell made SLVT"; exit 1; fi
	grep "FAIL, .* SLVT" $(CHECKS)/selftest/slvt_share.log
	@echo "slvt-share refused a netlist with every RVT cell made SLVT"

# outline and utilization of the final database
check-outline: $(FINAL)/final.odb $(FINAL)/floorplan.odb | $(CHECKS)
	FINAL_DB=$(FINAL)/final.odb FLOORPLAN_DB=$(FINAL)/floorplan.odb REPORT=$(CHECKS)/outline.rpt \
		$(CHECK_OPENROAD) -log $(CHECKS)/outline.log flow/checks/outline.tcl > /dev/null \
		|| { cat $(CHECKS)/outline.rpt; tail -5 $(CHECKS)/outline.log; exit 1; }
	cat $(CHECKS)/outline.rpt

check-outline-selftest: $(FINAL)/final.odb $(FINAL)/floorplan.odb | $(CHECKS)/selftest
	FINAL_DB=$(FINAL)/final.odb WRONG_DB=$(CHECKS)/selftest/wrong_outline.odb \
		$(CHECK_OPENROAD) -log $(CHECKS)/selftest/wrong_outline.log flow/checks/wrong_outline.tcl > /dev/null
	if FINAL_DB=$(CHECKS)/selftest/wrong_outline.odb FLOORPLAN_DB=$(FINAL)/floorplan.odb REPORT=$(CHECKS)/selftest/outline.rpt \
		$(CHECK_OPENROAD) -log $(CHECKS)/selftest/outline.log flow/checks/outline.tcl > /dev/null; then \
		cat $(CHECKS)/selftest/outline.rpt; echo "check-outline passed a core cut to 80% of its height"; exit 1; fi
	grep "FAIL  core height" $(CHECKS)/selftest/outline.rpt
	@echo "check-outline refused a core cut to 80% of its height"

# Clock tree at both corners in both modes, on extracted parasitics, with the
# port registers' arrivals by interface in functional mode.
# PARASITICS=estimated times a database without detailed routes from its placement.
PARASITICS ?= extracted
CLOCK_DIR := $(CHECKS)/clock_$(PARASITICS)
CLOCK_SPEF := $(if $(filter estimated,$(PARASITICS)),,$(CHECKS)/final.spef)
CLOCK_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,$(CLOCK_DIR)/clock_$(mode)_$(corner).rpt))

$(CHECKS)/final.spef: $(FINAL)/final.odb flow/checks/extract.tcl | $(CHECKS)
	FINAL_DB=$< SPEF=$@ $(CHECK_OPENROAD) -log $(CHECKS)/extract.log flow/checks/extract.tcl > /dev/null \
		|| { tail -5 $(CHECKS)/extract.log; exit 1; }

$(CLOCK_DIR)/clock_%.rpt: $(FINAL)/final.odb $(CLOCK_SPEF) flow/checks/clock_tree.tcl flow/rpe/rpe_func.sdc \
		flow/rpe/rpe_shift.sdc
	mkdir -p $(CLOCK_DIR)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) FINAL_DB=$(FINAL)/final.odb SPEF=$(CLOCK_SPEF) \
		REPORT=$@ $(CHECK_OPENROAD) -log $(CLOCK_DIR)/clock_$*.log flow/checks/clock_tree.tcl > /dev/null \
		|| { tail -20 $(CLOCK_DIR)/clock_$*.log; exit 1; }

# the clock stage's set_max_transition -clock_path, in ps
CLOCK_SLEW_LIMIT := $(shell sed -n 's/^set clock_slew_limit \([0-9.]*\)$$/\1/p' flow/rpe/clock.tcl)
CLOCK_SUMMARY := python3 flow/checks/clock_summary.py --slew-limit-ps $(or $(CLOCK_SLEW_LIMIT),missing)

clock-tree: $(CLOCK_REPORTS)
	$(CLOCK_SUMMARY) $(CLOCK_REPORTS) | tee $(CLOCK_DIR)/summary.rpt

clock-tree-selftest: $(CLOCK_REPORTS) | $(CHECKS)/selftest
	rm -rf $(CHECKS)/selftest/clock && mkdir -p $(CHECKS)/selftest/clock
	cp $(CLOCK_REPORTS) $(CHECKS)/selftest/clock/
	sed -i '/^skew pclk/d' $(CHECKS)/selftest/clock/clock_shift_FF.rpt
	if $(CLOCK_SUMMARY) $(CHECKS)/selftest/clock/*.rpt > $(CHECKS)/selftest/clock_tree.log 2>&1; then \
		cat $(CHECKS)/selftest/clock_tree.log; echo "clock-tree passed a report without the pclk skew"; exit 1; fi
	grep "clock_shift_FF.rpt: .* of pclk missing" $(CHECKS)/selftest/clock_tree.log
	@echo "clock-tree refused a report without the pclk skew"
	cp $(CLOCK_REPORTS) $(CHECKS)/selftest/clock/
	sed -i '/^port skew FF clk east/d' $(CHECKS)/selftest/clock/clock_func_FF.rpt
	if $(CLOCK_SUMMARY) $(CHECKS)/selftest/clock/*.rpt > $(CHECKS)/selftest/clock_ports.log 2>&1; then \
		cat $(CHECKS)/selftest/clock_ports.log; echo "clock-tree passed a report without the east port registers"; exit 1; fi
	grep "clock_func_FF.rpt: port register arrivals of clk missing (east)" $(CHECKS)/selftest/clock_ports.log
	@echo "clock-tree refused a report without the east port registers"
	cp $(CLOCK_REPORTS) $(CHECKS)/selftest/clock/
	sed -i 's/^slew clk buffer \([0-9]*\) worst [0-9.]*/slew clk buffer \1 worst 60.4/' $(CHECKS)/selftest/clock/clock_shift_SS.rpt
	if $(CLOCK_SUMMARY) $(CHECKS)/selftest/clock/*.rpt > $(CHECKS)/selftest/clock_slew.log 2>&1; then \
		cat $(CHECKS)/selftest/clock_slew.log; echo "clock-tree passed a clock buffer pin at 60.4 ps"; exit 1; fi
	grep "shift SS clk: buffer pin at 60.4 ps" $(CHECKS)/selftest/clock_slew.log
	@echo "clock-tree refused a clock buffer pin at 60.4 ps"

# IR drop maps from sign-off's node voltages, red at 2.4% (3% at 1.25 times peak)
.PHONY: ir-picture

ir-picture: | $(CHECKS)
	python3 flow/scripts/ir_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(CHECKS)/ir_vdd.png --nominal 0.63 --full-scale-mv 15.12 --scale 3
	python3 flow/scripts/ir_map.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(CHECKS)/ir_vss.png --nominal 0 --full-scale-mv 15.12 --scale 3

# hand-off views, each with its own check against the design it came from
.PHONY: views-check views-check-selftest views-check-gds views-check-gds-selftest views-check-lef \
	views-check-lef-selftest views-check-liberty views-check-liberty-selftest views-check-liberty-hold-selftest \
	views-check-netlist views-check-netlist-selftest views-check-spef views-check-spef-selftest views-check-sdc \
	views-check-sdc-selftest views-check-bumps views-check-bumps-selftest views-check-ir views-check-ir-selftest

VIEWS := build/views$(if $(filter $(BUILD),$(FINAL)),,/$(notdir $(FINAL)))
VIEW_WORK := $(VIEWS)/work
VIEW_SELFTEST := $(VIEW_WORK)/selftest
VIEW_CORNERS := SS FF
VIEW_MODES := func shift
VIEW_OPENROAD := openroad -threads 3 -exit -no_init
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/rpe_$(mode)_%.sdc))
VIEW_FILES := $(VIEWS)/rpe.gds $(VIEWS)/rpe.lef $(VIEWS)/rpe.v $(VIEW_SDCS) $(VIEWS)/rpe_bumps.csv \
	$(VIEWS)/rpe_ir.rpt $(VIEWS)/rpe_ir_vdd.png $(VIEWS)/rpe_ir_vss.png \
	$(VIEW_CORNERS:%=$(VIEWS)/rpe_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/rpe_%.spef)
SIGNOFF_REPORT := $(SIGNOFF_OUT)/report.json

views: $(VIEW_FILES)

$(VIEWS) $(VIEW_WORK) $(VIEW_SELFTEST):
	mkdir -p $@

# copies of what sign-off judged
$(VIEWS)/rpe.gds: $(FINAL)/final.gds | $(VIEWS)
	cp $< $@

$(VIEWS)/rpe.v: $(FINAL)/final.v | $(VIEWS)
	cp $< $@

$(VIEWS)/rpe_bumps.csv: flow/rpe/bumps.csv | $(VIEWS)
	cp $< $@

$(VIEWS)/rpe.lef: $(FINAL)/final.odb flow/views/abstract.tcl flow/lib/bumps.tcl flow/rpe/bumps.csv | $(VIEW_WORK)
	FINAL_DB=$< LEF=$@ BUMPS=flow/rpe/bumps.csv $(VIEW_OPENROAD) -log $(VIEW_WORK)/abstract.log flow/views/abstract.tcl \
		> /dev/null || { tail -20 $(VIEW_WORK)/abstract.log; exit 1; }

# ASAP7 has one set of extraction rules, so the two corners' files are equal.
$(VIEWS)/rpe_%.spef: $(FINAL)/final.odb flow/checks/extract.tcl | $(VIEW_WORK)
	FINAL_DB=$< SPEF=$@ $(VIEW_OPENROAD) -log $(VIEW_WORK)/extract_$*.log flow/checks/extract.tcl > /dev/null \
		|| { tail -5 $(VIEW_WORK)/extract_$*.log; exit 1; }

# Integration SDC per mode and corner, port budgets counted from the clock
# ports, with the port slacks under the source SDC for the check
INTEGRATION_SDC = MODE=$(1) CORNER=$(2) FINAL_DB=$(FINAL)/final.odb SPEF=$(VIEWS)/rpe_$(2).spef SDC=$(3) \
	SLACKS=$(VIEW_WORK)/$(notdir $(basename $(3))).source $(VIEW_OPENROAD) -log $(VIEW_WORK)/$(notdir $(basename $(3))).log \
	flow/views/integration_sdc.tcl > /dev/null || { tail -20 $(VIEW_WORK)/$(notdir $(basename $(3))).log; exit 1; }
SDC_SCRIPTS := flow/views/integration_sdc.tcl flow/views/port_slack.tcl $(FINAL)/final.odb

$(VIEWS)/rpe_func_%.sdc: flow/rpe/rpe_func.sdc $(VIEWS)/rpe_%.spef $(SDC_SCRIPTS) | $(VIEW_WORK)
	$(call INTEGRATION_SDC,func,$*,$@)

$(VIEWS)/rpe_shift_%.sdc: flow/rpe/rpe_shift.sdc $(VIEWS)/rpe_%.spef $(SDC_SCRIPTS) | $(VIEW_WORK)
	$(call INTEGRATION_SDC,shift,$*,$@)

# timing models, one corner a session
.SECONDARY: $(VIEW_CORNERS:%=$(VIEW_WORK)/rpe_model_%.sdc)

$(VIEW_WORK)/rpe_model_%.sdc: $(VIEWS)/rpe_func_%.sdc flow/views/model_sdc.tcl | $(VIEW_WORK)
	tclsh flow/views/model_sdc.tcl $< $@

$(VIEWS)/rpe_%.lib: $(FINAL)/final.odb $(VIEW_WORK)/rpe_model_%.sdc $(VIEWS)/rpe_%.spef flow/views/timing_model.tcl
	CORNER=$* FINAL_DB=$< SDC=$(VIEW_WORK)/rpe_model_$*.sdc SPEF=$(VIEWS)/rpe_$*.spef LIB=$@ \
		HOLD_VIEW=$(if $(filter $*,$(VIEW_HOLD_CORNERS)),1,0) \
		$(VIEW_OPENROAD) -log $(VIEW_WORK)/model_$*.log flow/views/timing_model.tcl > /dev/null \
		|| { tail -20 $(VIEW_WORK)/model_$*.log; exit 1; }

# Sign-off's drop at 1.0 times peak power with the 1.25 times figures beside it
$(VIEWS)/rpe_ir.rpt: $(SIGNOFF_REPORT) $(FINAL)/final.odb flow/checks/ir_scaled.py | $(VIEWS)
	python3 flow/checks/ir_scaled.py $(SIGNOFF_OUT) --odb $(FINAL)/final.odb --report $@ --no-bar

$(VIEWS)/rpe_ir_vdd.png: $(SIGNOFF_REPORT) flow/scripts/ir_map.py | $(VIEWS)
	python3 flow/scripts/ir_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv $@ --nominal 0.63 --full-scale-mv 15.12 --scale 3

$(VIEWS)/rpe_ir_vss.png: $(SIGNOFF_REPORT) flow/scripts/ir_map.py | $(VIEWS)
	python3 flow/scripts/ir_map.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv $@ --nominal 0 --full-scale-mv 15.12 --scale 3

# Own checks of the views. Each self-test hands its check one bad input,
# which the check must refuse.
views-check: views-check-gds views-check-lef views-check-liberty views-check-netlist views-check-spef \
	views-check-sdc views-check-bumps views-check-ir

views-check-selftest: views-check-gds-selftest views-check-lef-selftest views-check-liberty-selftest \
	views-check-liberty-hold-selftest views-check-netlist-selftest views-check-spef-selftest views-check-sdc-selftest \
	views-check-bumps-selftest views-check-ir-selftest

# expects to fail: runs a check on a bad input and passes only on its refusal
REFUSED = if $(1) > $(2) 2>&1; then cat $(2); echo "$(strip $(3)): passed $(strip $(4))"; exit 1; fi; \
	grep -q "$(5)" $(2) || { cat $(2); echo "$(strip $(3)): failed on $(strip $(4)), but not as expected"; exit 1; }; \
	echo "$(strip $(3)) refused $(strip $(4))"

COPY_CHECK := python3 tests/views/check_copy.py --report $(SIGNOFF_REPORT) --config $(CONFIG)

views-check-gds: $(VIEWS)/rpe.gds
	$(COPY_CHECK) $< --same $(FINAL)/final.gds --signed gds=$< --passed drc lvs

views-check-gds-selftest: $(VIEWS)/rpe.gds | $(VIEW_SELFTEST)
	python3 tests/views/flip_byte.py $< $(VIEW_SELFTEST)/rpe.gds
	$(call REFUSED,$(COPY_CHECK) $(VIEW_SELFTEST)/rpe.gds --same $(FINAL)/final.gds --signed gds=$(VIEW_SELFTEST)/rpe.gds \
		--passed drc lvs,$(VIEW_SELFTEST)/gds.log,views-check-gds,a GDS with one byte changed,FAIL)

views-check-netlist: $(VIEWS)/rpe.v
	$(COPY_CHECK) $< --same $(SIGNOFF_OUT)/layout/final.v --signed odb=$(FINAL)/final.odb --passed equiv

views-check-netlist-selftest: $(VIEWS)/rpe.v | $(VIEW_SELFTEST)
	sed '0,/BUFx2_ASAP7_75t_R /s//BUFx3_ASAP7_75t_R /' $< > $(VIEW_SELFTEST)/rpe.v
	$(call REFUSED,$(COPY_CHECK) $(VIEW_SELFTEST)/rpe.v --same $(SIGNOFF_OUT)/layout/final.v \
		--signed odb=$(FINAL)/final.odb --passed equiv,$(VIEW_SELFTEST)/netlist.log,views-check-netlist,\
		a netlist with one buffer resized,FAIL)

views-check-spef: $(VIEW_CORNERS:%=$(VIEWS)/rpe_%.spef)
	status=0; $(foreach corner,$(VIEW_CORNERS),$(COPY_CHECK) $(VIEWS)/rpe_$(corner).spef \
		--same $(SIGNOFF_OUT)/parasitics/$(corner).spef --skip-prefix '*DATE' --signed odb=$(FINAL)/final.odb \
		--passed parasitics || status=1;) exit $$status

views-check-spef-selftest: $(VIEWS)/rpe_SS.spef | $(VIEW_SELFTEST)
	sed '0,/^\*D_NET \(\S*\) \(\S*\)$$/s//*D_NET \1 9\2/' $< > $(VIEW_SELFTEST)/rpe_SS.spef
	$(call REFUSED,$(COPY_CHECK) $(VIEW_SELFTEST)/rpe_SS.spef --same $(SIGNOFF_OUT)/parasitics/SS.spef --skip-prefix '*DATE' \
		--signed odb=$(FINAL)/final.odb --passed parasitics,$(VIEW_SELFTEST)/spef.log,views-check-spef,\
		a SPEF with one net's capacitance changed,FAIL)

views-check-bumps: $(VIEWS)/rpe_bumps.csv
	python3 tests/views/check_bumps.py $< --config $(CONFIG) --report $(SIGNOFF_REPORT)

views-check-bumps-selftest: $(VIEWS)/rpe_bumps.csv | $(VIEW_SELFTEST)
	awk -F, '!done && $$3 == "VDD" { $$3 = "VSS"; done = 1 } !done && $$3 == "VSS" { $$3 = "VDD" } 1' OFS=, $< \
		> $(VIEW_SELFTEST)/rpe_bumps.csv
	$(call REFUSED,python3 tests/views/check_bumps.py $(VIEW_SELFTEST)/rpe_bumps.csv --config $(CONFIG) \
		--report $(SIGNOFF_REPORT),$(VIEW_SELFTEST)/bumps.log,views-check-bumps,a map with the first bump on the wrong rail,FAIL)

views-check-ir: $(VIEWS)/rpe_ir.rpt $(VIEWS)/rpe_ir_vdd.png $(VIEWS)/rpe_ir_vss.png
	python3 tests/views/check_ir.py $< --config $(CONFIG) --report $(SIGNOFF_REPORT) --odb $(FINAL)/final.odb \
		--pictures $(VIEWS)/rpe_ir_vdd.png $(VIEWS)/rpe_ir_vss.png

views-check-ir-selftest: $(VIEWS)/rpe_ir.rpt | $(VIEW_SELFTEST)
	awk '$$1 == "VDD" { $$2 = sprintf("%.2f", $$2 + 10) } 1' $< > $(VIEW_SELFTEST)/rpe_ir.rpt
	$(call REFUSED,python3 tests/views/check_ir.py $(VIEW_SELFTEST)/rpe_ir.rpt --config $(CONFIG) --report $(SIGNOFF_REPORT) \
		--odb $(FINAL)/final.odb --pictures $(VIEWS)/rpe_ir_vdd.png $(VIEWS)/rpe_ir_vss.png,$(VIEW_SELFTEST)/ir.log,\
		views-check-ir,a report with the VDD drop raised by 10 mV,FAIL)

LEF_CHECK = FINAL_DB=$(FINAL)/final.odb LEF=$(1) BUMPS=flow/rpe/bumps.csv REPORT=$(2) \
	$(VIEW_OPENROAD) -log $(basename $(2)).log tests/views/check_lef.tcl > /dev/null

views-check-lef: $(VIEWS)/rpe.lef | $(VIEW_WORK)
	$(call LEF_CHECK,$<,$(VIEW_WORK)/lef.rpt) || { cat $(VIEW_WORK)/lef.rpt; exit 1; }
	cat $(VIEW_WORK)/lef.rpt

views-check-lef-selftest: $(VIEWS)/rpe.lef | $(VIEW_SELFTEST)
	awk '/^  PIN spill_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.216; $$5 += 0.216; pin = 0; \
		$$0 = sprintf("        RECT  %.3f %.3f %.3f %.3f ;", $$2, $$3, $$4, $$5) } 1' $< > $(VIEW_SELFTEST)/rpe.lef
	if $(call LEF_CHECK,$(VIEW_SELFTEST)/rpe.lef,$(VIEW_SELFTEST)/lef.rpt); then \
		cat $(VIEW_SELFTEST)/lef.rpt; echo "views-check-lef: passed an abstract with spill_valid moved"; exit 1; fi
	grep "FAIL.*spill_valid" $(VIEW_SELFTEST)/lef.rpt | cut -c1-160
	@echo "views-check-lef refused an abstract with spill_valid moved 0.216 um"

# Port slacks under each integration SDC against those under the source SDC
SDC_CHECK = { MODE=$(1) CORNER=$(2) FINAL_DB=$(FINAL)/final.odb SPEF=$(VIEWS)/rpe_$(2).spef SDC=$(3) SLACKS=$(4).view \
	$(VIEW_OPENROAD) -log $(4).log tests/views/sdc_slacks.tcl > /dev/null || { tail -5 $(4).log; false; } } && \
	python3 tests/views/compare_slacks.py $(VIEW_WORK)/rpe_$(1)_$(2).source $(4).view --sdc $(3)

views-check-sdc: $(VIEW_SDCS)
	status=0; $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
		$(call SDC_CHECK,$(mode),$(corner),$(VIEWS)/rpe_$(mode)_$(corner).sdc,$(VIEW_WORK)/check_$(mode)_$(corner)) \
		|| status=1;)) exit $$status

views-check-sdc-selftest: $(VIEWS)/rpe_func_SS.sdc | $(VIEW_SELFTEST)
	sed 's/-max \[expr {360 + /-max [expr {340 + /' $< > $(VIEW_SELFTEST)/rpe_func_SS.sdc
	$(call REFUSED,$(call SDC_CHECK,func,SS,$(VIEW_SELFTEST)/rpe_func_SS.sdc,$(VIEW_SELFTEST)/rpe_func_SS),\
		$(VIEW_SELFTEST)/sdc.log,views-check-sdc,an SDC with the west input budget cut to 340 ps,FAIL)

# Liberty arcs against flat timing of sample ports at the same corner
LIBERTY_CHECK = CORNER=$(1) FINAL_DB=$(FINAL)/final.odb SPEF=$(VIEWS)/rpe_$(1).spef SDC=$(VIEW_WORK)/rpe_model_$(1).sdc \
	ARCS=$(VIEW_WORK)/flat_arcs_$(1).txt $(VIEW_OPENROAD) -log $(VIEW_WORK)/flat_arcs_$(1).log tests/views/flat_arcs.tcl \
	> /dev/null || { tail -5 $(VIEW_WORK)/flat_arcs_$(1).log; exit 1; }

$(VIEW_WORK)/flat_arcs_%.txt: $(FINAL)/final.odb $(VIEW_WORK)/rpe_model_%.sdc $(VIEWS)/rpe_%.spef tests/views/flat_arcs.tcl
	$(call LIBERTY_CHECK,$*)

# The fast model is the chip's hold view: its clock-to-output tables hold the
# earliest arrivals, and its hold arcs and those tables are compared with
# flat timing's hold side.
VIEW_HOLD_CORNERS := FF

views-check-liberty: $(VIEW_CORNERS:%=$(VIEWS)/rpe_%.lib) $(VIEW_CORNERS:%=$(VIEW_WORK)/flat_arcs_%.txt)
	status=0; $(foreach corner,$(VIEW_CORNERS),python3 tests/views/check_liberty.py $(VIEWS)/rpe_$(corner).lib \
		$(VIEW_WORK)/flat_arcs_$(corner).txt $(if $(filter $(corner),$(VIEW_HOLD_CORNERS)),--hold) || status=1;) exit $$status

views-check-liberty-selftest: $(VIEWS)/rpe_SS.lib $(VIEW_WORK)/flat_arcs_SS.txt | $(VIEW_SELFTEST)
	python3 tests/views/shift_arc.py $< $(VIEW_SELFTEST)/rpe_SS.lib axi_wready setup_rising 10
	$(call REFUSED,python3 tests/views/check_liberty.py $(VIEW_SELFTEST)/rpe_SS.lib $(VIEW_WORK)/flat_arcs_SS.txt,\
		$(VIEW_SELFTEST)/liberty.log,views-check-liberty,a model with the axi_wready setup 10 ps short,off  axi_wready setup rise_constraint)

views-check-liberty-hold-selftest: $(VIEWS)/rpe_FF.lib $(VIEW_WORK)/flat_arcs_FF.txt | $(VIEW_SELFTEST)
	python3 tests/views/shift_arc.py $< $(VIEW_SELFTEST)/rpe_FF.lib axi_wready hold_rising 10
	$(call REFUSED,python3 tests/views/check_liberty.py $(VIEW_SELFTEST)/rpe_FF.lib $(VIEW_WORK)/flat_arcs_FF.txt --hold,\
		$(VIEW_SELFTEST)/liberty_hold.log,views-check-liberty,\
		a fast model with the axi_wready hold 10 ps short,off  axi_wready hold rise_constraint)

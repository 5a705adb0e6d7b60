DESIGN_CONFIG ?= design.json
BUILD ?= build/rau
SIGNOFF_CONFIG ?= signoff/rau.toml
PYTHON ?= python3

# Paths in a design.json are relative to the project's root, as sign-off reads them.
design_key = $(shell $(PYTHON) -c 'import json, os; d = json.load(open("$(DESIGN_CONFIG)")); \
  print(" ".join(os.path.normpath(f) for f in d["$(1)"]) if isinstance(d["$(1)"], list) else d["$(1)"])')
TOP := $(call design_key,top)
RTL := $(call design_key,files)

include tools/tools.mk

FUNC_SDC := constraints/rau_func.sdc
SETTINGS := flow/settings.tcl

.PHONY: bench mutants layout-checks own-checks layouts ci-base-layout ci-function-drop ci signoff signoff-base signoff-drop all synth floorplan pdn scan place cts route eco final views views-bad report picture units macro-columns early check-floorplan check-floorplan-bad check-cells \
        check-cells-bad check-constraints check-constraints-bad check-clocks check-clocks-bad bumps check-bumps equivalence equivalence-bad \
        check-scan check-scan-bad check-xstate check-xstate-bad check-csr-port check-csr-port-bad check-csr-port-reset-bad check-csr-port-blind-bad power-run power-breakdown \
        gate-equivalence gate-equivalence-bad clean FORCE
all: place

# CONTENT STAMPS
# A stage's .sum holds the checksums of its inputs and is rewritten only when one of them changes, so a stage is
# redone when the content of an input changes, not its date. The scratch file is the shell's own, since two makes
# may stamp the same stage at once.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$; if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# SYNTHESIS
$(BUILD)/synth.sum: $(DESIGN_CONFIG) $(RTL) tools/synth.tcl $(FUNC_SDC) FORCE
	$(stamp)
$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(call synthesize,$(BUILD),$(FUNC_SDC),$(RTL))
	$(PYTHON) scripts/check_cells.py --counts-only $(BUILD)/synth.v > $(BUILD)/synth_counts.txt
synth: $(BUILD)/synth.v

# FLOORPLAN
# The drop revision sets its own script, which reads the base's floorplan DEF.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_INPUTS ?=
$(BUILD)/floorplan.sum: $(BUILD)/synth.v $(FLOORPLAN_SCRIPT) $(FLOORPLAN_INPUTS) $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp)
$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.sum
	$(call layout,$(BUILD),$(FLOORPLAN_SCRIPT),$(BUILD)/1_floorplan.log)
$(BUILD)/1_floorplan.def: $(BUILD)/1_floorplan.odb flow/floorplan_def.tcl
	$(call layout,$(BUILD),flow/floorplan_def.tcl,$(BUILD)/1_floorplan_def.log)
floorplan: $(BUILD)/1_floorplan.odb

# POWER GRID
$(BUILD)/pdn.sum: $(BUILD)/1_floorplan.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(stamp)
$(BUILD)/2_pdn.odb: $(BUILD)/pdn.sum
	$(call layout,$(BUILD),flow/pdn.tcl,$(BUILD)/2_pdn.log)
pdn: $(BUILD)/2_pdn.odb

# SCAN FLOPS
$(BUILD)/scan.sum: $(BUILD)/2_pdn.odb flow/scan_swap.tcl flow/scan_nets.tcl $(SETTINGS) FORCE
	$(stamp)
$(BUILD)/3_scan.odb: $(BUILD)/scan.sum
	$(call layout,$(BUILD),flow/scan_swap.tcl,$(BUILD)/3_scan.log)
scan: $(BUILD)/3_scan.odb

# PLACEMENT
$(BUILD)/place.sum: $(BUILD)/3_scan.odb flow/place.tcl flow/scan_nets.tcl flow/scan_timing.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp)
$(BUILD)/4_place.odb: $(BUILD)/place.sum
	$(call layout,$(BUILD),flow/place.tcl,$(BUILD)/4_place.log)
place: $(BUILD)/4_place.odb

# CLOCK TREE
$(BUILD)/cts.sum: $(BUILD)/4_place.odb flow/cts.tcl flow/scan_order.tcl flow/scan_nets.tcl flow/scan_timing.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp)
$(BUILD)/5_cts.odb: $(BUILD)/cts.sum
	$(call layout,$(BUILD),flow/cts.tcl,$(BUILD)/5_cts.log)
cts: $(BUILD)/5_cts.odb

# ROUTE
$(BUILD)/route.sum: $(BUILD)/5_cts.odb flow/route.tcl flow/scan_timing.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp)
$(BUILD)/6_route.odb: $(BUILD)/route.sum
	$(call layout,$(BUILD),flow/route.tcl,$(BUILD)/6_route.log)
route: $(BUILD)/6_route.odb

# ECO
# The last misses are repaired on the routed database, from its extracted wires. A revision may add settings of its
# own (ECO_SETTINGS).
ECO_SETTINGS ?=
$(BUILD)/eco.sum: $(BUILD)/6_route.odb flow/eco.tcl flow/scan_timing.tcl $(ECO_SETTINGS) $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp)
$(BUILD)/7_eco.odb: $(BUILD)/eco.sum
	ECO_SETTINGS=$(ECO_SETTINGS) $(call layout,$(BUILD),flow/eco.tcl,$(BUILD)/7_eco.log)
eco: $(BUILD)/7_eco.odb

# FINAL VIEWS
$(BUILD)/final.gds: $(BUILD)/7_eco.odb flow/gds.py
	$(call gds_merge,$(BUILD)/7_eco.def,$@,$(BUILD)/final_gds.log)
	cp $(BUILD)/7_eco.def $(BUILD)/final.def
	cp $(BUILD)/7_eco.v $(BUILD)/final.v
final: $(BUILD)/final.gds

# HAND-OFF VIEWS
# A revision's views come from its final database and GDS, under BUILD/views. The timing models are written one corner
# a session, from the functional SDC without set_driving_cell, which the model would count into every arc from the
# clock ports. The SDC of each mode is the timer's copy, written after extraction with every query resolved. make views
# then reads each view back in another tool and fails on any miss.
FINAL_STAGE ?= 7_eco
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
$(VIEWS)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/$(TOP).v: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@
$(VIEWS)/$(TOP).lef: $(BUILD)/$(FINAL_STAGE).odb flow/abstract.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	STAGE=$(FINAL_STAGE) LEF=$@ $(call layout,$(BUILD),flow/abstract.tcl,$(VIEWS_WORK)/abstract.log)
$(VIEWS_WORK)/model_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	! grep -n set_driving_cell $@
$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: $(BUILD)/$(FINAL_STAGE).odb flow/views.tcl $(VIEWS_WORK)/model_func.sdc
	@mkdir -p $(@D)
	STAGE=$(FINAL_STAGE) CORNER=$* SDC=$(VIEWS_WORK)/model_func.sdc LIBERTY=$(VIEWS)/$(TOP)_$*.lib \
	  SPEF=$(VIEWS)/$(TOP)_$*.spef $(call layout,$(BUILD),flow/views.tcl,$(VIEWS_WORK)/$*.log)
$(VIEWS)/$(TOP)_%.sdc: $(BUILD)/$(FINAL_STAGE).odb flow/views_mode.tcl constraints/$(TOP)_%.sdc $(VIEWS)/$(TOP)_slow.spef \
  $(SETTINGS)
	STAGE=$(FINAL_STAGE) SDC=constraints/$(TOP)_$*.sdc SPEF=$(VIEWS)/$(TOP)_slow.spef OUT=$@ \
	  $(call layout,$(BUILD),flow/views_mode.tcl,$(VIEWS_WORK)/$*_sdc.log)
check_views = $(PYTHON) scripts/check_views.py --views $(1) --top $(TOP) --def $(BUILD)/final.def --timer "$(timer)" \
  --work $(2) --jobs $(THREADS) $(3)
views: $(VIEW_FILES) scripts/check_views.py flow/read_netlist.tcl flow/read_model.tcl
	$(call check_views,$(VIEWS),$(VIEWS_WORK)/read)
# A LEF abstract without the pin csr_ack, and a slow-corner SPEF cut off in the middle of a net, must each fail the
# read-back, and for that reason.
VIEWS_BAD := $(VIEWS_WORK)/bad
views-bad: $(VIEW_FILES) scripts/check_views.py flow/read_netlist.tcl tests/cases/views_lef_pin_missing.sed \
  tests/cases/views_spef_cut.sed
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/views
	ln -s $(abspath $(VIEW_FILES)) $(VIEWS_BAD)/views/
	rm $(VIEWS_BAD)/views/$(TOP).lef $(VIEWS_BAD)/views/$(TOP)_slow.spef
	sed -f tests/cases/views_lef_pin_missing.sed $(VIEWS)/$(TOP).lef > $(VIEWS_BAD)/views/$(TOP).lef
	sed -f tests/cases/views_spef_cut.sed $(VIEWS)/$(TOP)_slow.spef > $(VIEWS_BAD)/views/$(TOP)_slow.spef
	status=0; $(call check_views,$(VIEWS_BAD)/views,$(VIEWS_BAD)/lef,--only lef) > $(VIEWS_BAD)/lef.txt || status=$$?; \
	  cat $(VIEWS_BAD)/lef.txt; test $$status -eq 1
	grep -q '^FAIL  lef .* 1 netlist ports without a pin (csr_ack)' $(VIEWS_BAD)/lef.txt
	status=0; $(call check_views,$(VIEWS_BAD)/views,$(VIEWS_BAD)/spef,--only spef --corners slow) \
	  > $(VIEWS_BAD)/spef.txt || status=$$?; cat $(VIEWS_BAD)/spef.txt; test $$status -eq 1
	grep -q '^FAIL  spef $(TOP)_slow.spef' $(VIEWS_BAD)/spef.txt

# REPORTS
REPORT_STAGE ?= 4_place
$(BUILD)/%.rpt: $(BUILD)/%.odb flow/report.tcl
	STAGE=$* $(call layout,$(BUILD),flow/report.tcl,$@)
report: $(BUILD)/$(REPORT_STAGE).rpt
picture: $(BUILD)/$(REPORT_STAGE).odb flow/picture.tcl
	STAGE=$(REPORT_STAGE) $(call picture,$(BUILD),flow/picture.tcl)

# UNITS
# Cells by unit in the synthesized netlist, the placed and the final layout, and the final layout with its cells
# coloured by unit. Both go to runs/.
UNIT_CELLS_HEADER := Generated by 'make units' (scripts/unit_cells.py on synth.v, 4_place.def and final.def).
units: $(BUILD)/final.gds $(BUILD)/4_place.def scripts/unit_cells.py flow/units_picture.py
	$(PYTHON) scripts/unit_cells.py synthesized=$(BUILD)/synth.v placed=$(BUILD)/4_place.def final=$(BUILD)/final.def \
	  --map $(BUILD)/final_units.txt --table runs/unit_cells.inc --header "$(UNIT_CELLS_HEADER)"
	$(call units_picture,$(BUILD)/final.def,$(BUILD)/final_units.txt,runs/units.png,$(BUILD)/units_picture.log)
# The macro columns of the final layout, the table of the specification's floorplan
macro-columns: $(BUILD)/final.gds scripts/macro_columns.py
	$(PYTHON) scripts/macro_columns.py $(BUILD)/final.def

# CHECKS
early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def
UTILISATION ?=
check-floorplan: $(BUILD)/4_place.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/4_place.def $(if $(UTILISATION),--utilisation $(UTILISATION))
check-floorplan-bad: scripts/check_floorplan.py
	! $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_bad.def
CELLS_STAGE ?= 4_place
check-cells: $(BUILD)/$(CELLS_STAGE).odb
	$(PYTHON) scripts/check_cells.py $(BUILD)/$(CELLS_STAGE).def
check-cells-bad: scripts/check_cells.py
	! $(PYTHON) scripts/check_cells.py tests/cases/cells_slvt_heavy.v
# The timer's setup check on the routed design, in each mode, beside the sign-off audit of the constraints, which takes
# about three hours on the routed layout.
check_constraints = MODE=$(1) SDC=$(2) DEF=$(3) REPORT=$(BUILD)/constraints_$(1).rpt \
  $(call layout,$(BUILD),flow/check_constraints.tcl,$(BUILD)/constraints_$(1).log)
check-constraints: $(BUILD)/final.gds flow/check_constraints.tcl
	$(call check_constraints,func,constraints/rau_func.sdc,$(BUILD)/final.def)
	$(call check_constraints,shift,constraints/rau_shift.sdc,$(BUILD)/final.def)
check-constraints-bad: $(BUILD)/final.gds flow/check_constraints.tcl
	! $(call check_constraints,bad,tests/cases/sdc_clocks_only.sdc,$(BUILD)/final.def)
# Slew at every pin of the clock tree, skew and insertion delay of each clock and gated branch, and the latency of the
# registers on port paths, on the routed design at both corners, in each mode. The figures go to $(BUILD)/clocks. The
# placed design, which has no clock tree, and a clock-path slew limit below the tree's slew are the bad cases.
check_clocks = MODE=$(1) SDC=$(2) DEF=$(3) REPORT=$(4).rpt $(5) $(call layout,$(BUILD),flow/check_clocks.tcl,$(4).log)
check-clocks: $(BUILD)/final.gds flow/check_clocks.tcl
	rm -rf $(BUILD)/clocks && mkdir -p $(BUILD)/clocks
	$(call check_clocks,func,constraints/rau_func.sdc,$(BUILD)/final.def,$(BUILD)/clocks/func,SPEF=$(BUILD)/7_eco.spef) \
	  || (grep '^FAIL' $(BUILD)/clocks/func.log; exit 1)
	$(call check_clocks,shift,constraints/rau_shift.sdc,$(BUILD)/final.def,$(BUILD)/clocks/shift,SPEF=$(BUILD)/7_eco.spef) \
	  || (grep '^FAIL' $(BUILD)/clocks/shift.log; exit 1)
	cat $(BUILD)/clocks/func.rpt $(BUILD)/clocks/shift.rpt
check-clocks-bad: $(BUILD)/4_place.odb $(BUILD)/final.gds flow/check_clocks.tcl tests/cases/sdc_clock_slew_tight.sdc
	rm -rf $(BUILD)/clocks_bad && mkdir -p $(BUILD)/clocks_bad
	! $(call check_clocks,placed,constraints/rau_func.sdc,$(BUILD)/4_place.def,$(BUILD)/clocks_bad/placed)
	grep '^FAIL  clock pin slew' $(BUILD)/clocks_bad/placed.log
	! $(call check_clocks,tight,tests/cases/sdc_clock_slew_tight.sdc,$(BUILD)/final.def,$(BUILD)/clocks_bad/tight,SPEF=$(BUILD)/7_eco.spef)
	grep '^FAIL  clock tree slew within the SDC and Liberty limits' $(BUILD)/clocks_bad/tight.log
	! grep '^FAIL' $(BUILD)/clocks_bad/tight.log | grep -v 'clock tree slew within the SDC and Liberty limits'
# Supply bumps for sign-off's drop analysis, every 50 um on each rail's M9 straps, spread over 16 um pads. The
# committed file must match what the routed grid gives.
BUMPS_HEADER := \# Supply bumps as sign-off feed points. Generated by 'make bumps' (scripts/bumps.py --pad-um 16 on the routed DEF).
bumps: $(BUILD)/final.gds scripts/bumps.py
	(echo "$(BUMPS_HEADER)"; $(PYTHON) scripts/bumps.py $(BUILD)/final.def --pad-um 16) > signoff/rau.bumps.toml
check-bumps: $(BUILD)/final.gds scripts/bumps.py
	(echo "$(BUMPS_HEADER)"; $(PYTHON) scripts/bumps.py $(BUILD)/final.def --pad-um 16) > $(BUILD)/rau.bumps.toml
	cmp $(BUILD)/rau.bumps.toml signoff/rau.bumps.toml

# POWER BREAKDOWN
# Sign-off's power run of the final layout, split by part of the design: the run's own per-instance table, the same
# activity with only the clock network toggling, and the unit of each instance, all on the layout that the run read.
# POWER_RUN may name the folder of a whole sign-off run instead.
POWER_RUN ?= $(SIGNOFF_OUT)/power
POWER_LABEL ?= base
POWER_TABLE ?= runs/power_$(POWER_LABEL).inc
POWER_HEADER = Generated by 'make power-breakdown' (scripts/power_breakdown.py on sign-off's power run in $(POWER_RUN)).
power-run: $(BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only power -j $(JOBS) --out $(POWER_RUN)
POWER_WORK = $(BUILD)/power_split
power-breakdown: scripts/power_clock.tcl scripts/power_breakdown.py scripts/unit_cells.py
	test -f $(POWER_RUN)/power/instances.tsv
	mkdir -p $(POWER_WORK)
	$(PYTHON) scripts/unit_cells.py final=$(POWER_RUN)/layout/final.def --map $(POWER_WORK)/units.txt
	$(call power_split,$(POWER_RUN),$(POWER_WORK)/units.txt,$(POWER_WORK)/clock.tsv,$(POWER_WORK)/clock.log)
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --clock-table $(POWER_WORK)/clock.tsv \
	  --units $(POWER_WORK)/units.txt --def $(POWER_RUN)/layout/final.def --label "$(POWER_LABEL)" --out $(POWER_TABLE) \
	  --json $(POWER_WORK)/breakdown.json --header "$(POWER_HEADER)"

# NETLIST SIMULATION
# The kit's cell models come in one flavour. The build folder gets copies under the netlist's flavours, and a copy
# of the final netlist without fillers, decaps and taps, which have no function.
KIT_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SIM := $(BUILD)/sim
SIM_MODELS := $(SIM)/cells.v tb/fakeregfile_64x64.sv tb/fakeregfile_128x64.sv
$(SIM)/cells.v: $(KIT_CELL_MODELS)
	test -n "$(KIT_CELL_MODELS)"
	mkdir -p $(@D)
	for flavour in L SL; do sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(KIT_CELL_MODELS); done > $@
$(SIM)/final.v: $(BUILD)/final.gds
	mkdir -p $(@D)
	grep -vE '^ (FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$$' $(BUILD)/final.v > $@

# Scan shift through all 24 chains of the final netlist at the shift clock. The chain table, with each chain's flops
# in order and the inversions, is traced from the final DEF, so the netlist is held to the layout. The bad case cuts
# one link in the middle of chain 7 in a copy of the netlist, where the chain table says the link is.
$(BUILD)/scan_table/chains.json: $(BUILD)/final.gds scripts/scan_shift.py scripts/check_floorplan.py
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift.py expect $(BUILD)/final.def --out $(@D) > $(@D)/expect.log || (cat $(@D)/expect.log; exit 1)
scan_shift = $(call netlist_sim,$(1)/sim.log,$(SIM_MODELS) $(2) tb/rau_scan_tb.sv,rau_scan_tb,$(BUILD)/scan_table,+out=$(1)/trace.txt) \
  || (tail -20 $(1)/sim.log; exit 1)
check-scan: $(BUILD)/scan_table/chains.json $(SIM_MODELS) $(SIM)/final.v tb/rau_scan_tb.sv
	rm -rf $(BUILD)/scan && mkdir -p $(BUILD)/scan
	$(call scan_shift,$(BUILD)/scan,$(SIM)/final.v)
	$(PYTHON) scripts/scan_shift.py compare $(BUILD)/scan/trace.txt --out $(BUILD)/scan_table | tee $(BUILD)/scan/compare.log
	grep -q '^scan_shift: PASS' $(BUILD)/scan/compare.log
check-scan-bad: $(BUILD)/scan_table/chains.json $(SIM_MODELS) $(SIM)/final.v tb/rau_scan_tb.sv scripts/scan_shift.py
	rm -rf $(BUILD)/scan_bad && mkdir -p $(BUILD)/scan_bad
	$(PYTHON) scripts/scan_shift.py cut $(SIM)/final.v --chain 7 --out $(BUILD)/scan_table > $(BUILD)/scan_bad/cut.sed
	sed -f $(BUILD)/scan_bad/cut.sed $(SIM)/final.v > $(BUILD)/scan_bad/netlist.v
	! cmp -s $(SIM)/final.v $(BUILD)/scan_bad/netlist.v
	$(call scan_shift,$(BUILD)/scan_bad,$(BUILD)/scan_bad/netlist.v)
	! $(PYTHON) scripts/scan_shift.py compare $(BUILD)/scan_bad/trace.txt --out $(BUILD)/scan_table > $(BUILD)/scan_bad/compare.log
	grep '^FAIL  chain 7:' $(BUILD)/scan_bad/compare.log
	grep -q '^scan_shift: FAIL: chains 7$$' $(BUILD)/scan_bad/compare.log

# Reset from unknown in four states on the final netlist: no control output may stay unknown. The bad case ties off
# the enable of the register block's clock gate, reset term included, in a copy of the netlist.
check-xstate: $(SIM_MODELS) $(SIM)/final.v tb/rau_xcheck_tb.sv
	rm -rf $(BUILD)/xstate && mkdir -p $(BUILD)/xstate
	$(call netlist_sim,$(BUILD)/xstate/sim.log,$(SIM_MODELS) $(SIM)/final.v tb/rau_xcheck_tb.sv,rau_xcheck_tb) \
	  || (head -20 $(BUILD)/xstate/sim.log; exit 1)
	grep 'checked 200 cycles after both resets' $(BUILD)/xstate/sim.log
check-xstate-bad: $(SIM_MODELS) $(SIM)/final.v tb/rau_xcheck_tb.sv tests/cases/netlist_enable_unreset.sed
	rm -rf $(BUILD)/xstate_bad && mkdir -p $(BUILD)/xstate_bad
	sed -f tests/cases/netlist_enable_unreset.sed $(SIM)/final.v > $(BUILD)/xstate_bad/netlist.v
	! cmp -s $(SIM)/final.v $(BUILD)/xstate_bad/netlist.v
	! $(call netlist_sim,$(BUILD)/xstate_bad/sim.log,$(SIM_MODELS) $(BUILD)/xstate_bad/netlist.v tb/rau_xcheck_tb.sv,rau_xcheck_tb)
	grep -m 1 'control output unknown after reset' $(BUILD)/xstate_bad/sim.log

# Register port with its core reset synchroniser: back-to-back transfers and a one-cycle gap in csr_req while the
# acknowledge is still high, then core resets inside an acknowledge and all over a write. The first bad case forgets
# that gap in a copy of the RTL, and the port must then hang. The second takes csr_ack from the unregistered core
# reset, and csr_ack must then change between two reg_clk edges. The third never lets the port see the core reset
# (sign-off's mutant of that synchroniser output survives the locked testbench), and a write must then be
# acknowledged late in the reset or not performed again after it.
CSR_PORT_TB := rtl/rau_sync.sv rtl/rau_reset_sync.sv tests/csr_port/rau_csr_port_tb.sv
check-csr-port: $(CSR_PORT_TB) rtl/rau_csr_port.sv
	rm -rf $(BUILD)/csr_port && mkdir -p $(BUILD)/csr_port
	$(call netlist_sim,$(BUILD)/csr_port/sim.log,$(CSR_PORT_TB) rtl/rau_csr_port.sv,rau_csr_port_tb) \
	  || (tail -20 $(BUILD)/csr_port/sim.log; exit 1)
	grep '^csr_port: PASS' $(BUILD)/csr_port/sim.log
check-csr-port-bad: $(CSR_PORT_TB) rtl/rau_csr_port.sv tests/cases/csr_port_gap_hang.sed
	rm -rf $(BUILD)/csr_port_bad && mkdir -p $(BUILD)/csr_port_bad
	sed -f tests/cases/csr_port_gap_hang.sed rtl/rau_csr_port.sv > $(BUILD)/csr_port_bad/rau_csr_port.sv
	! cmp -s rtl/rau_csr_port.sv $(BUILD)/csr_port_bad/rau_csr_port.sv
	! $(call netlist_sim,$(BUILD)/csr_port_bad/sim.log,$(CSR_PORT_TB) $(BUILD)/csr_port_bad/rau_csr_port.sv,rau_csr_port_tb)
	grep -m 1 'has no csr_ack within 12 reg_clk cycles' $(BUILD)/csr_port_bad/sim.log
check-csr-port-reset-bad: $(CSR_PORT_TB) rtl/rau_csr_port.sv tests/cases/csr_port_ack_unregistered.sed
	rm -rf $(BUILD)/csr_port_reset_bad && mkdir -p $(BUILD)/csr_port_reset_bad
	sed -f tests/cases/csr_port_ack_unregistered.sed rtl/rau_csr_port.sv > $(BUILD)/csr_port_reset_bad/rau_csr_port.sv
	! cmp -s rtl/rau_csr_port.sv $(BUILD)/csr_port_reset_bad/rau_csr_port.sv
	! $(call netlist_sim,$(BUILD)/csr_port_reset_bad/sim.log,$(CSR_PORT_TB) \
	  $(BUILD)/csr_port_reset_bad/rau_csr_port.sv,rau_csr_port_tb)
	grep -m 1 'csr_ack changes to 0 at .* after the reg_clk edge' $(BUILD)/csr_port_reset_bad/sim.log
check-csr-port-blind-bad: $(CSR_PORT_TB) rtl/rau_csr_port.sv tests/cases/csr_port_reset_blind.sed
	rm -rf $(BUILD)/csr_port_blind_bad && mkdir -p $(BUILD)/csr_port_blind_bad
	sed -f tests/cases/csr_port_reset_blind.sed rtl/rau_csr_port.sv > $(BUILD)/csr_port_blind_bad/rau_csr_port.sv
	test $$(diff rtl/rau_csr_port.sv $(BUILD)/csr_port_blind_bad/rau_csr_port.sv | grep -c '^>') -eq 2
	! $(call netlist_sim,$(BUILD)/csr_port_blind_bad/sim.log,$(CSR_PORT_TB) \
	  $(BUILD)/csr_port_blind_bad/rau_csr_port.sv,rau_csr_port_tb)
	grep -m 1 'acknowledged at edge [3-9] after the core reset.s fall\|performed 0 times after the core reset' \
	  $(BUILD)/csr_port_blind_bad/sim.log

# Gap sweep: the port against a core side on core_clk, for four core clock periods and gaps of 1 to 4 reg_clk
# cycles. The port must never hang. Release 1.0's port, read from its commit, must hang exactly where its exit
# rule predicts: the gap is shorter than the number of reg_clk edges up to the first one after the core's
# acknowledge falls, at most ceil(3 * core period / reg period) in a simulation without metastability.
.PHONY: check-csr-port-gap check-csr-port-gap-release-1.0
RELEASE_1_0 := 080ea45
CSR_GAP_TB := rtl/rau_sync.sv tests/csr_port/rau_csr_port_gap_tb.sv
csr_gap_hangs = awk '/^csr_port_gap: core_clk_ps/ { points++; if ($$9 > 0) print $$3, $$5 } \
  /^csr_port_gap: DONE/ { done = 1 } END { if (!done || points != 16) { print "incomplete"; exit 1 } }' $(1)
csr_gap_rule = awk '/^csr_port_gap: core_clk_ps/ { if ($$5 < int((3 * $$3 + 4999) / 5000)) print $$3, $$5 }' $(1)
check-csr-port-gap: $(CSR_GAP_TB) rtl/rau_csr_port.sv
	rm -rf $(BUILD)/csr_port_gap && mkdir -p $(BUILD)/csr_port_gap
	$(call netlist_sim,$(BUILD)/csr_port_gap/sim.log,$(CSR_GAP_TB) rtl/rau_csr_port.sv,rau_csr_port_gap_tb)
	$(call csr_gap_hangs,$(BUILD)/csr_port_gap/sim.log) > $(BUILD)/csr_port_gap/hangs.txt
	test ! -s $(BUILD)/csr_port_gap/hangs.txt
	grep -c '^csr_port_gap: core_clk_ps' $(BUILD)/csr_port_gap/sim.log
check-csr-port-gap-release-1.0: $(CSR_GAP_TB)
	rm -rf $(BUILD)/csr_port_gap_1.0 && mkdir -p $(BUILD)/csr_port_gap_1.0
	git cat-file -e $(RELEASE_1_0)^{commit} || (echo "commit $(RELEASE_1_0) of release 1.0 is not in this clone"; exit 1)
	git show $(RELEASE_1_0):rtl/rau_csr_port.sv > $(BUILD)/csr_port_gap_1.0/rau_csr_port.sv
	! cmp -s rtl/rau_csr_port.sv $(BUILD)/csr_port_gap_1.0/rau_csr_port.sv
	$(call netlist_sim,$(BUILD)/csr_port_gap_1.0/sim.log,$(CSR_GAP_TB) $(BUILD)/csr_port_gap_1.0/rau_csr_port.sv,rau_csr_port_gap_tb)
	$(call csr_gap_hangs,$(BUILD)/csr_port_gap_1.0/sim.log) > $(BUILD)/csr_port_gap_1.0/hangs.txt
	$(call csr_gap_rule,$(BUILD)/csr_port_gap_1.0/sim.log) > $(BUILD)/csr_port_gap_1.0/rule.txt
	test -s $(BUILD)/csr_port_gap_1.0/hangs.txt
	diff $(BUILD)/csr_port_gap_1.0/rule.txt $(BUILD)/csr_port_gap_1.0/hangs.txt
	cat $(BUILD)/csr_port_gap_1.0/hangs.txt
EQUIV_STAGE ?= 4_place
$(BUILD)/4_place.v $(BUILD)/4_place.def: $(BUILD)/4_place.odb
$(BUILD)/6_route.v $(BUILD)/6_route.def: $(BUILD)/6_route.odb
$(BUILD)/7_eco.v $(BUILD)/7_eco.def: $(BUILD)/7_eco.odb
equivalence: $(BUILD)/$(EQUIV_STAGE).v tools/equivalence.sh
	$(call equivalence,$(BUILD),$(BUILD)/$(EQUIV_STAGE).v,$(RTL))

# A netlist with the output buffer of csr_ack turned into an inverter must be found unequal (exit 1).
equivalence-bad: $(BUILD)/$(EQUIV_STAGE).v tools/equivalence.sh tests/cases/netlist_csr_ack_inverted.sed
	rm -rf $(BUILD)/bad
	mkdir -p $(BUILD)/bad
	cp -r $(BUILD)/stages $(BUILD)/bad/stages
	sed -f tests/cases/netlist_csr_ack_inverted.sed $(BUILD)/$(EQUIV_STAGE).v > $(BUILD)/bad/netlist.v
	! cmp -s $(BUILD)/$(EQUIV_STAGE).v $(BUILD)/bad/netlist.v
	status=0; $(call equivalence,$(BUILD)/bad,$(BUILD)/bad/netlist.v,$(RTL)) || status=$$?; test $$status -eq 1

# GATE EQUIVALENCE
# Each module that gained clock gates after release 1.0, proved equal to its source at that release, with every gate
# read as the load enable of its registers. One proof at a time, each with a wall budget of 600 s. The bad case
# takes the take out of the departure unit's anchor gate in a copy of the RTL, which must then be found unequal.
GATED_MODULES := rau_return rau_completion rau_free_list rau_records rau_batch_table rau_batcher rau_depart rau_regs
GATE_EQUIV := build/gate_equivalence
gate-equivalence: $(RTL) design.json tools/gate_equivalence.sh
	$(call gate_equivalence,$(GATE_EQUIV),$(RELEASE_1_0),rtl,equal,$(GATED_MODULES))
gate-equivalence-bad: $(RTL) design.json tools/gate_equivalence.sh tests/cases/gate_enable_missing_load.sed
	rm -rf $(GATE_EQUIV)/bad
	mkdir -p $(GATE_EQUIV)/bad/rtl
	cp $(RTL) $(GATE_EQUIV)/bad/rtl/
	sed -f tests/cases/gate_enable_missing_load.sed rtl/rau_depart.sv > $(GATE_EQUIV)/bad/rtl/rau_depart.sv
	! cmp -s rtl/rau_depart.sv $(GATE_EQUIV)/bad/rtl/rau_depart.sv
	$(call gate_equivalence,$(GATE_EQUIV)/bad,$(RELEASE_1_0),$(GATE_EQUIV)/bad/rtl,differ,rau_depart)

clean:
	rm -rf $(BUILD)
FORCE:

# FUNCTION
JOBS ?= 4
SIGNOFF_OUT := build/signoff
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/bench
mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(SIGNOFF_OUT)/function

include model/murphi/model.mk

# LAYOUT CHECKS
# A miss of the project's own checks passes only where signoff/pending lists its key.
layout-checks: final
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def -j $(JOBS) --out $(SIGNOFF_OUT)/early
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,slack,electrical -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/layout
own-checks: final
	$(MAKE) check-floorplan-bad check-cells-bad check-constraints-bad check-clocks-bad open-item-bad
	$(MAKE) check-scan-bad check-xstate-bad check-csr-port check-csr-port-bad check-csr-port-reset-bad \
	  check-csr-port-blind-bad
	$(MAKE) check-batch-table check-batch-table-reserved-bad check-batch-table-group-clear-bad check-batcher \
	  check-batcher-read-bad check-queues check-queues-write-clock-bad
	$(MAKE) check-constraints check-bumps
	$(PYTHON) scripts/open_item.py clocks $(MAKE) check-clocks
	$(PYTHON) scripts/open_item.py scan $(MAKE) check-scan
	$(PYTHON) scripts/open_item.py xstate $(MAKE) check-xstate
	$(PYTHON) scripts/open_item.py floorplan $(MAKE) check-floorplan
	$(PYTHON) scripts/open_item.py cells $(MAKE) check-cells
	$(PYTHON) scripts/open_item.py equivalence $(MAKE) equivalence EQUIV_STAGE=7_eco EQUIV_BUDGET_S=600
	$(MAKE) equivalence-bad EQUIV_STAGE=7_eco EQUIV_BUDGET_S=600

# DROP REVISION
# The drop is the base's sources with the patches of eco/ applied to a copy, built in its own folder by the base's
# scripts, but for a floorplan that reads the base's. Its targets are the base's with drop- in front.
export BASE_BUILD ?= $(BUILD)
DROP_BUILD := build/drop
DROP_SOURCE := $(DROP_BUILD)/src
DROP_SIGNOFF_CONFIG := signoff/rau_drop.toml
DROP_UTILISATION := 58
DROP_COPIED := rtl tb model doc design.json
# Applied in this order. A patch that is not there is left out, so with none the drop is the base.
DROP_PATCHES := $(wildcard eco/drop_rtl.patch eco/drop_design.patch eco/drop_bench.patch eco/drop_tb.patch \
  eco/drop_model.patch)
$(DROP_BUILD)/source.sum: $(sort $(shell find $(DROP_COPIED) -type f)) $(DROP_PATCHES) scripts/eco_source.py FORCE
	$(stamp)
$(DROP_SOURCE)/design.json: $(DROP_BUILD)/source.sum
	$(PYTHON) scripts/eco_source.py $(DROP_SOURCE) $(DROP_COPIED) --patches $(DROP_PATCHES) \
	  --record $(DROP_BUILD)/patches.txt

drop_make = $(MAKE) BUILD=$(DROP_BUILD) BASE_BUILD=$(BUILD) DESIGN_CONFIG=$(DROP_SOURCE)/design.json \
  SIGNOFF_CONFIG=$(DROP_SIGNOFF_CONFIG) SIGNOFF_OUT=$(SIGNOFF_OUT)/drop \
  FLOORPLAN_SCRIPT=flow/floorplan_drop.tcl FLOORPLAN_INPUTS=$(BUILD)/1_floorplan.def ECO_SETTINGS=flow/eco_drop.tcl \
  POWER_LABEL=drop
DROP_SOURCE_TARGETS := bench mutants
DROP_LAYOUT_TARGETS := floorplan pdn scan place cts route eco final report picture early check-cells check-constraints \
  check-clocks check-bumps check-scan check-xstate equivalence equivalence-bad layout-checks views views-bad power-run \
  power-breakdown
.PHONY: drop-source drop-synth drop-check-floorplan check-identity check-identity-bad check-growth-base drop-checks \
  $(addprefix drop-,$(DROP_SOURCE_TARGETS) $(DROP_LAYOUT_TARGETS))
drop-source: $(DROP_SOURCE)/design.json
drop-synth: $(DROP_SOURCE)/design.json
	$(drop_make) synth
$(addprefix drop-,$(DROP_SOURCE_TARGETS)): drop-%: $(DROP_SOURCE)/design.json
	$(drop_make) $*
$(addprefix drop-,$(DROP_LAYOUT_TARGETS)): drop-%: drop-synth $(BUILD)/1_floorplan.def
	$(drop_make) $*
drop-check-floorplan: drop-synth $(BUILD)/1_floorplan.def
	$(drop_make) check-floorplan UTILISATION=$(DROP_UTILISATION)

# IDENTITY
# Die, rows, pins, macros and supply grid of the drop's final layout must equal the base's. Each bad case edits a
# copy of the drop's final DEF, which must then be found different (exit 1).
IDENTITY_CASES := $(wildcard tests/cases/identity_*.sed)
check-identity: final drop-final scripts/check_identity.py
	$(PYTHON) scripts/check_identity.py $(BUILD)/final.def $(DROP_BUILD)/final.def
check-identity-bad: drop-final scripts/check_identity.py $(IDENTITY_CASES)
	test -n "$(IDENTITY_CASES)"
	mkdir -p $(DROP_BUILD)/bad
	for case in $(IDENTITY_CASES); do \
	  bad=$(DROP_BUILD)/bad/$$(basename $$case .sed).def; \
	  sed -f $$case $(DROP_BUILD)/final.def > $$bad || exit 1; \
	  if cmp -s $(DROP_BUILD)/final.def $$bad; then echo "$$case changes nothing"; exit 1; fi; \
	  status=0; $(PYTHON) scripts/check_identity.py $(DROP_BUILD)/final.def $$bad || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$case: exit $$status, not 1"; exit 1; fi; \
	done

# The drop's growth goal divides by the base's synthesized cell count, which must be this RTL's.
check-growth-base: $(BUILD)/synth.v
	count=$$(awk '/^standard cells/ {print $$3}' $(BUILD)/synth_counts.txt); \
	  grep -q "synth_cells / $$count - 1" $(DROP_SIGNOFF_CONFIG) \
	  || (echo "FAIL  drop growth goal: the base synthesizes $$count cells"; exit 1)

# The drop's own checks in CI, beside the base's. The base's final layout is a prerequisite here, so that no
# recursive make builds it while another is at it.
drop-checks: final drop-final
	signoff run $(DROP_SIGNOFF_CONFIG) --early $(DROP_BUILD)/4_place.def -j $(JOBS) --out $(SIGNOFF_OUT)/drop/early
	$(PYTHON) scripts/open_item.py drop_floorplan $(MAKE) drop-check-floorplan
	$(PYTHON) scripts/open_item.py drop_equivalence $(MAKE) drop-equivalence EQUIV_STAGE=7_eco EQUIV_BUDGET_S=600
	$(PYTHON) scripts/open_item.py drop_clocks $(MAKE) drop-check-clocks
	$(PYTHON) scripts/open_item.py drop_scan $(MAKE) drop-check-scan
	$(PYTHON) scripts/open_item.py drop_xstate $(MAKE) drop-check-xstate
	$(PYTHON) scripts/open_item.py identity $(MAKE) check-identity
	$(MAKE) check-growth-base
	$(MAKE) check-identity-bad

# CONTINUOUS INTEGRATION
# The two revisions are built side by side, each at the thread count of tools/tools.mk. Then the checks run in two
# serial chains side by side: the base's sign-off layout checks, and the function checks of both revisions with the
# drop's layout checks and the base's own checks. In the CI run of commit 6683a14 the first chain took 21 min and the
# second 16.5 min with the base's own checks (3.7 min) in the first; they now end the second. The two revisions'
# mutant runs (8.8 and 9.8 min one after the other) now run side by side at the head of the second chain. Stamps are
# safe from several makes at once, and no stage is rebuilt by then.
layouts:
	$(MAKE) -j2 final drop-final
ci-base-layout:
	$(MAKE) -j1 layout-checks
ci-function-drop:
	$(MAKE) -j2 mutants drop-mutants
	$(MAKE) -j1 drop-checks own-checks
ci: layouts
	$(MAKE) -j2 ci-base-layout ci-function-drop

# SIGN-OFF
# Each revision's whole sign-off run, with --record by default, which writes its figures to runs/signoff.csv. A
# release is the same target with SIGNOFF_FLAGS=--release, which compares the figures with that record instead and
# lets nothing stay open. The project's own checks, the hand-off views and the power breakdown of its power run follow
# whatever its verdict, and the target then fails if sign-off did not end in PASS or OPEN. The base also runs the
# register port's gap sweep and the gated modules' equivalence with release 1.0, which read only the RTL.
SIGNOFF_FLAGS ?= --record
signoff-base: final
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) || status=$$?; \
	  $(MAKE) own-checks views views-bad || status=1; \
	  $(MAKE) check-csr-port-gap check-csr-port-gap-release-1.0 gate-equivalence gate-equivalence-bad || status=1; \
	  $(MAKE) power-breakdown POWER_RUN=$(SIGNOFF_OUT)/rau-base || status=1; exit $$status
signoff-drop: final drop-final
	status=0; signoff run $(DROP_SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) || status=$$?; \
	  $(MAKE) drop-checks drop-views drop-views-bad || status=1; \
	  $(MAKE) drop-power-breakdown POWER_RUN=$(SIGNOFF_OUT)/rau-drop || status=1; exit $$status
# Both revisions, one after the other once both layouts are built side by side. Two whole runs side by side
# need more than this machine's 47 GB: in one such run the kernel stopped the drop's sign-off for memory.
signoff: layouts
	status=0; $(MAKE) signoff-base || status=1; $(MAKE) signoff-drop || status=1; exit $$status
open-item-bad: scripts/open_item.py
	! $(PYTHON) scripts/open_item.py no_such_key false

# UNIT TESTBENCHES
include tests/batch_table/batch_table.mk
include tests/batcher/batcher.mk
include tests/queues/queues.mk

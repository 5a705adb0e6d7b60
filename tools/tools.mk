# Tool commands. The rest of the build names only these variables.

THREADS := 4

# Synthesis: gatesyn
synthesize = gatesyn tools/synth.tcl $(1) $(TOP) $(2) $(3) > $(1)/synth.log 2>&1

# Layout: laypnr runs the flow's Tcl scripts, which keep to OpenROAD's commands
layout = BUILD=$(1) laypnr -exit -threads $(THREADS) -no_splash -log $(3) $(2) > /dev/null

# Pictures: OpenROAD, since laypnr draws none
picture = BUILD=$(1) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) $(2) > $(1)/picture.log 2>&1

# Picture by unit: KLayout, from the final DEF and the unit of each instance
units_picture = klayout -zz -r flow/units_picture.py -rd def_file=$(1) -rd units_file=$(2) -rd image_file=$(3) > $(4) 2>&1

# GDS merge: KLayout, from the kit's cell GDS
gds_merge = klayout -zz -r flow/gds.py -rd def_file=$(1) -rd gds_file=$(2) > $(3) 2>&1

# Netlist simulation: poppy, in four states from unknown, with the kit's cell models and their specify blocks off.
# Arguments: log, source files, top, include folder, plusargs.
netlist_sim = poppy sim $(2) --top $(3) $(if $(4),-I$(4)) -nospecify --timescale 1ns/1ps --seed 1 \
  --threads $(THREADS) --build-threads $(THREADS) $(5) > $(1) 2>&1

# Equivalence: eqcheck, from a script of its own
equivalence = tools/equivalence.sh $(1) $(TOP) $(2) $(3)

# Equivalence of single modules with their source at a release: eqcheck, from a script of its own, with Yosys
# reading the new RTL. Arguments: output folder, release commit, RTL folder, equal or differ, modules.
gate_equivalence = tools/gate_equivalence.sh $(1) $(2) $(3) $(4) $(5)

# Timer: OpenSTA reads the hand-off views back, one session a thread
timer = sta -no_splash -exit -threads 1

# Power split: OpenROAD's timer, on sign-off's power run, one thread. Arguments: run folder, unit map, table, log.
power_split = POWER_RUN=$(1) UNITS=$(2) OUT=$(3) openroad -exit -no_splash -threads 1 scripts/power_clock.tcl > $(4) 2>&1

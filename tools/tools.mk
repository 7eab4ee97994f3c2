# synthesis: output folder, lane count, constraints, RTL folder (default rtl/)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) whole $(or $(4),rtl) > $(1)/synth.log 2>&1 \
  || { tail -n 20 $(1)/synth.log; exit 1; }; grep -h "FLOW-040\|^synth:" $(1)/synth.log

# router: a stage script and its log
route_stage = laypnr -exit -no_splash -threads $(FLOW_THREADS) -log $(2) $(1)

# router checks on a saved stage: legal placement and macros, joined supplies,
# clocked and timed endpoints, and no constraint dropped or matching nothing
check_stage = CHECK_STAGE=$(1) laypnr -exit -no_splash -threads $(FLOW_THREADS) -log $(2).log \
  --no-guess --allow STA-1140,STA-1212,STA-1556,STA-9719 --run-record $(2).json tools/stage_check.tcl

# simulator: file list, top, seed
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# equivalence: netlist, work folder, lane count, reference RTL folder and the
# synthesis folder whose stages guide the proof (default rtl/ and build/synth)
prove_equal = bash tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)

# equivalence of a flow netlist with a reference netlist: netlist, reference
# netlist, work folder
prove_netlists = bash tools/equivalence_netlists.sh $(1) $(2) $(3)

# equivalence unit by unit: reference revision, work folder, lane count
prove_units = bash tools/equivalence_units.sh $(1) $(2) $(3)

# simulator for the project's own checks: file list, top, plusargs, log
check_simulate = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -f $(1) --top $(2) --seed 1 $(3) \
  > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }

# the same on a netlist with the kit's cell models, which run without their timing
check_simulate_netlist = poppy sim -nospecify --threads 4 --build-threads 4 --timescale 1ns/1ps -f $(1) --top $(2) \
  --seed 1 $(3) > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }

# commands of the project's own sign-off checks (scripts/checks.mk)

# flat timing session of both levels: $(1) report, $(2) FLAT_ variables of scripts/flat_timing.tcl
flat_session = mkdir -p $(dir $(1)) && env $(2) FLAT_REPORT=$(1) \
  $(PNR) -log $(basename $(1)).log scripts/flat_timing.tcl > /dev/null \
  || { tail -20 $(basename $(1)).log; exit 1; }

# four-state simulation, ending with 1 on $$error: $(1) top, $(2) files and options, $(3) log
four_state_sim = mkdir -p $(dir $(3)) && $(SIM) --top $(1) --seed 1 $(2) > $(3) 2>&1

# a netlist with the kit's cell models runs from unknown states, without timing
gate_sim_options = -nospecify

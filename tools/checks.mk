# OWN CHECKS
# Four-state runs of the simulator: file lists, sources, top and plusargs
check_sim = $(SIM) sim --threads $(CHECK_THREADS) --seed 1 $(addprefix -f ,$(1)) $(2) --top $(3) $(4)

# The same on netlists, with the cells' specify blocks left out
check_sim_gates = $(call check_sim,$(1),-nospecify $(2),$(3),$(4))

# Activity of the scope $(1) into the SAIF file $(2), from tick $(3) until the run is cut at tick $(4)
check_activity = --activity $(2) --activity-scope $(1) --activity-from $(3) -timeout $(4)

# Layout tool sessions of the checks, on threads of their own
check_pnr_run = THREADS=$(CHECK_THREADS) $(PNR) -exit

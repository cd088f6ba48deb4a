# Simulator command lines

# Run a bench from a file list: $(call sim_bench,FILELIST,TOP,SEED,PLUSARGS,LOG)
sim_bench = $(SIM_CMD) sim --threads 2 -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1

# Lines the simulators print after the bench has finished, and their failure words
SIM_TRAILER := ^- |^poppy: warning
SIM_FAILURE := ^ERROR: .*(Assert|assert)

# Reset X check in the simulator

XCHECK_SEED ?= 1

# Run the reset X bench on a file list in four states: $(call xcheck_sim,FILELIST,LOG)
xcheck_sim = $(SIM_CMD) sim -f $(1) --top reset_xcheck_tb -G LANES=$(LANES) --seed $(XCHECK_SEED) --threads 2 > $(2) 2>&1

# Scan chain flush in the simulator

SCAN_SEED ?= 1

# Run a generated flush bench with the cells' timing checks off; the exit status goes to sim.rc:
# $(call scan_sim,DIR)
scan_sim = $(SIM_CMD) sim -f $(1)/files.f --top scan_flush_tb -nospecify --seed $(SCAN_SEED) --threads 2 \
  > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.rc

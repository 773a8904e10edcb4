# NETLIST SIMULATION
# The routed netlist runs from X on the kit's functional cell models, without timing.
CHECK_THREADS = 4
NETLIST_MODELS = $(KIT_MODELS) -nospecify $(SRAM_MODEL)

# $(1) netlist, $(2) folder
define scan_shift_check
mkdir -p $(2); \
$(PYTHON) scripts/scan_shift.py lengths $(1) $(2)/chains.f || exit 1; \
$(POPPY) sim --threads $(CHECK_THREADS) --seed 1 --top scan_shift_tb $(NETLIST_MODELS) $(1) scripts/scan_shift_tb.sv \
  -f $(2)/chains.f > $(2)/sim.log 2>&1 || { tail -20 $(2)/sim.log; echo "FAIL  the simulator stopped"; exit 1; }; \
$(PYTHON) scripts/scan_shift.py verdict $(2)/chains.f $(2)/sim.log
endef

# $(1) netlist, $(2) folder
define reset_x_check
mkdir -p $(2); \
$(POPPY) sim --threads $(CHECK_THREADS) --seed 1 --top reset_x_tb $(NETLIST_MODELS) $(1) scripts/reset_x_tb.sv \
  > $(2)/sim.log 2>&1 || { tail -20 $(2)/sim.log; echo "FAIL  the simulator stopped"; exit 1; }; \
$(PYTHON) scripts/xcheck.py $(2)/sim.log
endef

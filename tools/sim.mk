# ======================================================================
# sim.mk : simulator threads for the netlist benches
# ======================================================================

# A run alone takes SIM_THREADS, runs side by side one each, so that
# they stay within four cores.
SIM_THREADS      ?= 4
SIMULATE_THREADS  = $(SIMULATE) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

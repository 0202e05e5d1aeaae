SIM_THREADS := 4

# OWN SIMULATIONS
# Every register and memory starts at x. The cell models carry no delays.
# $(1) seed, $(2) top
SIM_CHECK = $(SIM_RUN) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
	--seed $(1) --top $(2)

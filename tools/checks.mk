# SIMULATION
FOUR_STATE_SIM = poppy sim -nospecify --top four_state_tb --seed 1 --threads $(THREADS) --build-threads $(THREADS)
SCAN_SHIFT_SIM = poppy sim -nospecify --top scan_shift_tb --seed 1 --threads $(THREADS) --build-threads $(THREADS)
SIG_OFF_SIM = poppy sim -nospecify --top sig_off_tb --seed 1 --threads $(THREADS) --build-threads $(THREADS)

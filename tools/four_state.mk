# Four-state simulator command for the reset check, which appends its file list

FOUR_STATE_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) --top four_state_tb --seed 1 -f

# four-state simulation of the RTL, with the file list appended by the check
FOUR_STATE_SEED ?= 1
RUN_FOUR_STATE = timeout 1800 poppy sim --threads 1 --build-threads 4 --top tb_four_state --seed $(FOUR_STATE_SEED) -f

# $(call timed_sim,TOP,FILES,PLUSARGS,LOG): one thread of simulation with the cells' timing
# from SDF. A timing check is reported but leaves the flop's value as the delays make it,
# so a late input resolves to the old or the new value, never to unknown.
define timed_sim
	mkdir -p $(dir $4)
	$(SIM) sim --threads 1 --timescale 1ns/1ps --top $1 $2 $(SIM_MODELS) +no_notifier $3 > $4 2>&1 \
	  || { tail -20 $4; exit 1; }
endef

# $(call sim_until,TOP,FILES,PLUSARGS,LOG,LINE): four-state simulation from unknown
# registers; exit 0 only when the run ends without an error and its log holds a line
# that starts with LINE.
define sim_until
	mkdir -p $(dir $4)
	$(SIM) sim -DFUNCTIONAL --threads $(THREADS) --top $1 $2 $(SIM_MODELS) $3 > $4 2>&1 \
	  || { tail -20 $4; exit 1; }
	grep -q "^$5" $4 || { tail -20 $4; exit 1; }
endef

# $(call sim_random_start,TOP,FILES,MODULE,SEED,PLUSARGS,LOG,LINE): the same, with every
# register and memory word of MODULE's instances starting from a value drawn from SEED
# (two states there, four elsewhere).
define sim_random_start
	mkdir -p $(dir $6)
	$(SIM) sim -DFUNCTIONAL --threads $(THREADS) --top $1 --two-state=random:$4 --two-state-module $3 \
	  $2 $(SIM_MODELS) $5 > $6 2>&1 || { tail -20 $6; exit 1; }
	grep -q "^$7" $6 || { tail -20 $6; exit 1; }
endef

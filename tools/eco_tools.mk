# EQUIVALENCE OUTPUT
# $(call equiv_output,JOB): the checker's log that prove_equal writes beside JOB
equiv_output = $(dir $1)eqcheck.out

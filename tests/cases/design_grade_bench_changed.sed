# ==============================================================================
# design_grade_bench_changed.sed: grade design file with another bench seed
# ==============================================================================

# The arith run of the 1.25 GHz grade on seed 3 instead of 2, a difference
# beyond the clock periods that the grades may not have
s/"+test=arith +seed=2"/"+test=arith +seed=3"/

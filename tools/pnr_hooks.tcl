# ESTIMATES
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# CLOCK TREE
# No skew on purpose, so that registers on port paths stay near the mean
# arrival. A slew aim of 40 ps at SS keeps the clock pins under 60 ps at TT.
set cts_extra_options {-max_slew 40 -max_skew 0 -no_inverters}

# ROUTED TIMING
# Repair on extracted wires, routed again and extracted again after each
# round; a round that makes timing worse is undone.
proc routed_timing_repair {setup_margin hold_margin} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin
}

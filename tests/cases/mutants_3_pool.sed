# ======================================================================
# mutants_3_pool.sed    Survivors 18, 22, 27, 99 and 109 of rx_pool
# ======================================================================
/^    reg \[127:0\] free_map;$/a\
    reg mutant_018; initial mutant_018 = $test$plusargs("mutant_018");\
    reg mutant_022; initial mutant_022 = $test$plusargs("mutant_022");\
    reg mutant_027; initial mutant_027 = $test$plusargs("mutant_027");\
    reg mutant_099; initial mutant_099 = $test$plusargs("mutant_099");\
    reg mutant_109; initial mutant_109 = $test$plusargs("mutant_109");
s/= free_map\[2\*node\] | free_map\[2\*node + 1\];/= (free_map[2*node] | (free_map[2*node + 1] ^ (mutant_018 \&\& node == 9))) \& ~(mutant_027 \&\& node == 10);/
s/= low_found | high_found;/= low_found | (high_found ^ ((mutant_022 \&\& level == 3 \&\& node == 14) || (mutant_099 \&\& level == 2 \&\& node == 17)));/
s/<= landing_overflow | ~slot_available;/<= (landing_overflow ^ mutant_109) | ~slot_available;/

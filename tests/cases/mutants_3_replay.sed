# ======================================================================
# mutants_3_replay.sed    Survivor 14, NAK state set at a restart
# ======================================================================
/^    reg  \[7:0\] nak_number;$/a\
    reg mutant_014; initial mutant_014 = $test$plusargs("mutant_014");
s/^            nak_pending <= 1'b0;$/            nak_pending <= mutant_014;/

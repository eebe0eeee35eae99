# ======================================================================
# mutants_3_ring_node.sed    Survivor 105, RX_FLITS bit 12 inverted
# ======================================================================
/^ *wire write_tx_flits *=/i\
    reg mutant_105; initial mutant_105 = $test$plusargs("mutant_105");
s/^\( *rx_flits <= \)rx_flits + 32'd1;$/\1(rx_flits ^ ({31'd0, mutant_105} << 12)) + 32'd1;/

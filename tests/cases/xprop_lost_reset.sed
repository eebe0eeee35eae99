# ======================================================================
# xprop_lost_reset.sed    Flit builder without its beat counter reset
# ======================================================================
/^ *issue_beat *<= PRIMED_BEATS;$/d

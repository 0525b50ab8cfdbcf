# ============================================================================
# views_spef_net_removed.awk : SPEF without the c0_pkt_valid net
# ============================================================================
$1 == "*NAME_MAP"                  { in_map = 1 }
in_map && $2 == "c0_pkt_valid"     { net = $1 }
$1 == "*D_NET" && $2 == net        { skip = 1 }
!skip                              { print }
skip && $1 == "*END"               { skip = 0 }

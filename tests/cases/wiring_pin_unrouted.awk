# ============================================================================
# wiring_pin_unrouted.awk : DEF with a spare input joined to a net unrouted
# ============================================================================
/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }
components && spare == "" && $2 ~ /^spare_[0-9]+_NAND2/ { spare = $2 }
/^NETS / { nets = 1 }
nets && !done && /^ *- / {
    sub(/^ *- [^ ]+ /, "&( " spare " B ) ")
    done = 1
}
{ print }

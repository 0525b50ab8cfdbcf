# ============================================================================
# wiring_moved_spare.awk : DEF with one spare gate moved by a site
# ============================================================================
/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }
components && !done && $2 ~ /^spare_[0-9]+_NAND2/ && $6 == "(" {
    $7 = $7 + 54
    done = 1
}
{ print }

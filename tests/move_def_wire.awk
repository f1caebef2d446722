# Move one routed wire of a DEF

# Take the first two-point wire on the given layer in NETS and shift both ends
# by the given number of database units in x and in y. A '*' stays, since it
# repeats the moved coordinate of the first point.
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && !moved {
    at = ($1 == "NEW") ? 2 : ($1 == "+" && $2 == "ROUTED") ? 3 : 0
    if (at && $at == layer && (NF == at + 8 || NF == at + 9 && $NF == ";") && $(at + 1) == "(" && $(at + 4) == ")" && $(at + 5) == "(" && $(at + 8) == ")") {
        before = $0
        sub(/^ +/, "", before)
        $(at + 2) += shift
        $(at + 3) += shift
        if ($(at + 6) != "*") $(at + 6) += shift
        if ($(at + 7) != "*") $(at + 7) += shift
        printf "move_def_wire: line %d: %s -> %s\n", NR, before, $0 > "/dev/stderr"
        moved = 1
    }
}
{ print }
END {
    if (!moved) {
        printf "move_def_wire: FAIL no two-point %s wire in NETS\n", layer > "/dev/stderr"
        exit 1
    }
}

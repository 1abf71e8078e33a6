# Bad input for scripts/scan_shift_check.sh: the listing hands chain 3's last flop to chain 4
# The database is unchanged, so chain 3 is listed one flop short and chain 4 one flop long.
$1 == 3 {
    moved = $(NF - 1)
    line = $1 " " $2 " " ($3 - 1)
    for (field = 4; field <= NF; field++) {
        if (field != NF - 1) {
            line = line " " $field
        }
    }
    print line
    next
}

$1 == 4 {
    line = $1 " " $2 " " ($3 + 1) " " $4 " " moved
    for (field = 5; field <= NF; field++) {
        line = line " " $field
    }
    print line
    next
}

{ print }

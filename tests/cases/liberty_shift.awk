# Copy of a Liberty file with every value of one arc's tables moved by a
# number of ps: awk -v pin=NAME -v type=TIMING_TYPE -v by=PS -f liberty_shift.awk
function depth_change(text,    opened, closed) {
    opened = gsub(/\{/, "{", text)
    closed = gsub(/\}/, "}", text)
    return opened - closed
}

# Each number of a values line or its continuation, moved
function shifted(text,    out, number) {
    out = ""
    while (match(text, /-?[0-9]+(\.[0-9]+)?/)) {
        number = substr(text, RSTART, RLENGTH)
        out = out substr(text, 1, RSTART - 1) sprintf("%.2f", number + by)
        text = substr(text, RSTART + RLENGTH)
    }
    return out text
}

{
    if (index($0, "pin(\"" pin "\")"))
        in_pin = depth + 1
    if (in_pin && $1 ~ /^timing\(\)/)
        in_timing = depth + 1
    if (in_timing && $1 == "timing_type" && $3 == type ";")
        moving = 1
    if (moving && $0 ~ /^ *(values\()?"/) {
        line = $0
        prefix = substr(line, 1, index(line, "\"") - 1)
        $0 = prefix shifted(substr(line, length(prefix) + 1))
        moved++
    }
    depth += depth_change($0)
    if (in_timing && depth < in_timing) {
        in_timing = 0
        moving = 0
    }
    if (in_pin && depth < in_pin)
        in_pin = 0
    print
}

END {
    if (!moved) {
        print "liberty_shift.awk: no " type " arc of pin " pin " found" > "/dev/stderr"
        exit 1
    }
}

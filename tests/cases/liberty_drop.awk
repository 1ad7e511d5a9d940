# Copy of a Liberty file without one pin (what=pin) or without that pin's
# timing groups (what=arcs): awk -v pin=NAME -v what=pin -f liberty_drop.awk
function depth_change(text,    opened, closed) {
    opened = gsub(/\{/, "{", text)
    closed = gsub(/\}/, "}", text)
    return opened - closed
}

{
    if (skip_depth) {
        depth += depth_change($0)
        if (depth < skip_depth)
            skip_depth = 0
        next
    }
    if (index($0, "pin(\"" pin "\")")) {
        in_pin = depth + 1
        if (what == "pin") {
            skip_depth = depth + 1
            depth += depth_change($0)
            dropped++
            next
        }
    }
    if (in_pin && what == "arcs" && $1 ~ /^timing\(\)/) {
        skip_depth = depth + 1
        depth += depth_change($0)
        dropped++
        next
    }
    depth += depth_change($0)
    if (in_pin && depth < in_pin)
        in_pin = 0
    print
}

END {
    if (!dropped) {
        print "liberty_drop.awk: pin " pin " not found" > "/dev/stderr"
        exit 1
    }
}

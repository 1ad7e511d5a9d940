# Clocks that a mode's SDC creates on ports, as name, period and port. A
# period may be given by a variable that the file sets, as the grade's
# core_clk_period is.
proc sdc_clocks {sdc_file} {
    set file [open $sdc_file]
    set text [read $file]
    close $file
    set values {}
    foreach {- name value} [regexp -all -inline -line {^\s*set\s+(\w+)\s+(\S+)\s*$} $text] {
        dict set values $name $value
    }
    set clocks {}
    foreach {- name period port} [regexp -all -inline {create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]} $text] {
        if {[regexp {^\$(\w+)$} $period -> variable]} {
            if {![dict exists $values $variable]} {
                error "$sdc_file: the period of $name is \$$variable, which the file does not set"
            }
            set period [dict get $values $variable]
        }
        if {![string is double -strict $period]} {
            error "$sdc_file: the period of $name is $period, not a number"
        }
        lappend clocks $name $period $port
    }
    return $clocks
}

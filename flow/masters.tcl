# USABLE MASTERS
# Cells that the layout may not use are never offered.
proc usable_master {name} {
    foreach pattern $::env(PNR_DONT_USE) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

# Every usable size of one cell in one flavour (BUF and L give BUFx4_ASAP7_75t_L and the rest), in
# the libraries' own order, which decides between sizes that a caller finds equally good.
proc usable_sizes {base flavour} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $name] && [usable_master $name]} {
                lappend masters $master
            }
        }
    }
    return $masters
}

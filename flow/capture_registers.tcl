# Registers that take an SRAM's port 1 read data, found through up to eight
# levels of logic from its dout1 pins

proc capture_registers {macro} {
    if {![info exists ::register_names]} {
        set ::register_names [dict create]
        foreach cell [all_registers -cells] {
            dict set ::register_names [[sta::sta_to_db_inst $cell] getName] 1
        }
    }
    set found {}
    set front [lmap iterm [$macro getITerms] {
        expr {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    for {set level 0} {$level < 8 && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {$inst eq $macro} continue
                if {[dict exists $::register_names [$inst getName]]} {
                    dict set found [$inst getName] $inst
                } else {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return [dict values $found]
}

# The net that drives an input pin, followed back through buffers and inverters.
proc source_net {net} {
    while {$net ne "NULL" && $net ne ""} {
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            return $net
        }
        set inputs [input_iterms [$driver getInst]]
        if {[llength $inputs] != 1 || ![regexp {__(buf|inv|clkbuf|clkinv|clkdlybuf4s[0-9]+)_} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[lindex $inputs 0] getNet]
    }
    return $net
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# The clock port behind a register's clock pin, through buffers and clock gates.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set net [source_net $net]
        if {$net eq "NULL" || $net eq ""} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_iterm $net]
        if {$driver eq "" || ![regexp {dlclkp} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
}

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${::spare_prefix}* [$inst getName]]} continue
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCD] ne "" && [$inst findITerm SCE] ne "NULL" && [$inst findITerm SCE] ne ""} {
            lappend found $inst
        }
    }
    return $found
}

# A flop that samples a top input or a register of another clock: a synchronizer's first stage, or a port register.
proc first_stage {inst domains} {
    set own [dict get $domains $inst]
    foreach pin {D RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [source_net [$iterm getNet]]
        if {$net eq "NULL" || $net eq ""} continue
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [driver_iterm $net]
        if {$driver ne "" && [dict exists $domains [$driver getInst]] && [dict get $domains [$driver getInst]] ne $own} {
            return 1
        }
    }
    return 0
}

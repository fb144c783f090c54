source flow/scan.tcl

# net behind buffers and inverters, and whether it arrives inverted
proc net_behind {net} {
    set inverted 0
    while {$net ni {"" NULL}} {
        set driver [driver_iterm $net]
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {__([a-z0-9]+)_[0-9]+$} $master -> kind]} break
        if {![regexp {^(clkinv|clkinvlp|inv|bufinv|buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)$} $kind]} break
        set inputs [input_iterms [$driver getInst]]
        if {[llength $inputs] != 1} break
        if {[string match *inv* $kind]} {
            set inverted [expr {!$inverted}]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list $net $inverted]
}

proc port_of {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    return ""
}

# clock port of a flop, and whether it takes data on the falling edge
proc clock_edge {inst} {
    set falling [regexp {n_[0-9]+$} [[$inst getMaster] getName]]
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        lassign [net_behind $net] net inverted
        set falling [expr {$falling ^ $inverted}]
        if {$net in {"" NULL}} {
            return [list "" $falling]
        }
        set port [port_of $net]
        if {$port ne ""} {
            return [list $port $falling]
        }
        set driver [driver_iterm $net]
        if {$driver eq "" || ![regexp {dlclkp} [[[$driver getInst] getMaster] getName]]} {
            return [list "" $falling]
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
}

# flops of a chain in shift order, traced back from scan_out, and its inversion
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$out in {"" NULL}} {
        error "chain $chain: no port scan_out\[$chain\]"
    }
    lassign [net_behind [$out getNet]] net inverted
    set gate [driver_iterm $net]
    if {$gate eq "" || ![regexp {__and2_[0-9]+$} [[[$gate getInst] getMaster] getName]]} {
        error "chain $chain: scan_out\[$chain\] is not driven by an AND gate"
    }
    set data ""
    set mode_inputs 0
    foreach iterm [input_iterms [$gate getInst]] {
        lassign [net_behind [$iterm getNet]] source source_inverted
        if {[port_of $source] eq "scan_mode" && !$source_inverted} {
            incr mode_inputs
        } else {
            set data $iterm
        }
    }
    if {$mode_inputs != 1 || $data eq ""} {
        error "chain $chain: the gate of scan_out\[$chain\] does not take scan_mode and one chain output"
    }

    set flops {}
    set seen [dict create]
    lassign [net_behind [$data getNet]] net step
    set inverted [expr {$inverted ^ $step}]
    while 1 {
        if {$net in {"" NULL}} {
            error "chain $chain: open after [llength $flops] flops"
        }
        # A flop's output can also drive an output port, so only a net without a driving cell starts a chain.
        set driver [driver_iterm $net]
        set port [port_of $net]
        if {$driver eq "" && $port ne ""} {
            if {$port ne "scan_in\[$chain\]"} {
                error "chain $chain: starts at $port"
            }
            break
        }
        if {$driver eq ""} {
            error "chain $chain: undriven net [$net getName] after [llength $flops] flops"
        }
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        if {[$inst findITerm SCD] in {"" NULL} || $pin ni {Q Q_N}} {
            error "chain $chain: [$inst getName]/$pin sits between two flops"
        }
        if {[dict exists $seen $inst]} {
            error "chain $chain: loop at [$inst getName]"
        }
        dict set seen $inst 1
        if {$pin eq "Q_N"} {
            set inverted [expr {!$inverted}]
        }
        lassign [net_behind [[$inst findITerm SCE] getNet]] enable enable_inverted
        if {[port_of $enable] ne "scan_en" || $enable_inverted} {
            error "chain $chain: scan enable of [$inst getName] is not scan_en"
        }
        lappend flops $inst
        lassign [net_behind [[$inst findITerm SCD] getNet]] net step
        set inverted [expr {$inverted ^ $step}]
    }
    return [list [lreverse $flops] $inverted]
}

# Cycles from a bit at scan_in to the same bit at scan_out. The bench changes scan_in a quarter
# period after the rising edge and samples scan_out a quarter period before the next one, so a
# falling-edge flop behind a rising-edge one adds half a cycle.
proc shift_delay {edges} {
    set time 0.25
    foreach falling $edges {
        if {$falling} {
            set time [expr {floor($time - 0.5) + 1.5}]
        } else {
            set time [expr {floor($time) + 1.0}]
        }
    }
    return [expr {int(ceil($time - 0.75))}]
}

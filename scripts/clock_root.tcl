# Port that a clock pin is fed from, through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set through "NULL"
        foreach pin {CLK A} {
            set through [[$driver getInst] findITerm $pin]
            if {$through ne "NULL"} break
        }
        if {$through eq "NULL"} { return "" }
        set net [$through getNet]
    }
    return ""
}

# Parasitics of the ECO stage at the sign-off's RC corners
# The flow's wire values (setRC.tcl) put estimates ten times lower than the technology LEF's in place of the cut
# resistances, so the LEF's values are set for the extraction and the database gets its own back afterwards. The
# kit's extraction rules are nominal only, while sign-off times the slow corner at 1.12 times the nominal wire
# capacitance and the fast corner at 0.88 times (its wire capacitance figures of run r17), so each corner reads the
# SPEF at its scale. Without both corrections, setup read up to 0.13 ns better than at sign-off.
proc eco_parasitics {stem corners} {
    set tech [ord::get_db_tech]
    set kept [dict create]
    set lef [open $::env(ECO_TECH_LEF)]
    set layer ""
    set cut 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set cut 0
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set object [$tech findLayer $layer]
            dict set kept $layer [$object getResistance]
            $object setResistance $ohms
        }
    }
    close $lef

    extract_parasitics -ext_model_file $::env(RCX_RULES)
    dict for {layer ohms} $kept {
        [$tech findLayer $layer] setResistance $ohms
    }
    write_spef $stem.spef

    set file [open $stem.spef]
    set nominal [read $file]
    close $file
    file delete $stem.spef
    foreach corner $corners {
        set scale [dict get {slow 1.12 fast 0.88} $corner]
        if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
            error "eco_parasitics: the SPEF has no capacitance unit of 1 PF"
        }
        set file [open ${stem}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner ${stem}_$corner.spef
        file delete ${stem}_$corner.spef
    }
}

# Cut resistances for extract_parasitics, in ohms per cut

# The platform's RC script writes its own via values into the technology,
# and those of via3 and via4 (0.377 and 0.0058 ohms) are a ninth and a
# sixty-fifth of the kit's. Source this after that script and right before
# extract_parasitics, so that the extraction counts each cut as the kit's
# technology file gives it.
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

foreach {name ohms} $cut_resistances {
    set cut [[ord::get_db_tech] findLayer $name]
    if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
        error "extraction: no cut layer $name in the technology"
    }
    $cut setResistance $ohms
}

# antenna repair with a margin
# laypnr's antenna check leaves out the metal of a macro's own pin, which
# OpenROAD's counts: on the 256x64's A_BIST_ADDR[2] laypnr read a ratio of 176
# on Metal4 and passed it, where OpenROAD read 227 against 200. Where a level
# sets ANTENNA_RATIO_MARGIN, every antenna repair of the flow keeps that many
# percent below the ratios.
if {[info exists ::env(ANTENNA_RATIO_MARGIN)] && [info commands ::repair_antennas_stock] eq ""} {
    rename ::repair_antennas ::repair_antennas_stock
    proc ::repair_antennas {args} {
        ::repair_antennas_stock {*}$args -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    }
}

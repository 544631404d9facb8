# FILL
# Fillers only, since decap cells added after routing can break spacing to the wires around them. The filler
# placer wants each Vt's own fillers, to keep every implant row continuous.
set fill_masters {}
foreach vt $vt_flavours {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# GDS
# The SRAM views have no layout, so their cells stay empty in the stream
set gds_allow_empty {fakeram_.*}

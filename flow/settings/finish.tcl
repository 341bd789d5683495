# Filler settings

# Fillers of every flavour in use, widest first. The placer fills each gap with the flavour of its
# implant, and stops (DPL-0050) where a flavour has none. Decap after routing can break spacing to
# wires, so there is none.
set filler_cells {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

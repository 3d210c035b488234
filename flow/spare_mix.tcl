# ============================================================================
# spare_mix.tcl: cells of a spare group
# ============================================================================

# One group serves the usual small fixes: an inverted or added term, a
# changed compare, a select, a changed reset value. Its tie-low cell ties
# every input of the group, so that a metal change lifts one input alone.
# The tie-high cell is the group's spare constant.
set spare_mix {
  inv    INVx1    1
  buf    BUFx2    1
  nand2  NAND2x1  1
  nand3  NAND3x1  1
  nor2   NOR2x1   1
  nor3   NOR3x1   1
  aoi21  AOI21x1  1
  oai21  OAI21x1  1
  aoi22  AOI22x1  1
  oai22  OAI22x1  1
  xor2   XOR2x1   1
  xnor2  XNOR2x1  1
  tiehi  TIEHIx1  1
}

# A group whose cells are mostly control logic takes a second inverter,
# NAND and NOR, which most enable and select fixes need.
set control_mix {
  inv    INVx1    1
  nand2  NAND2x1  1
  nor2   NOR2x1   1
}
set tie_low_cell  TIELOx1
set flop_cell     SDFHx1

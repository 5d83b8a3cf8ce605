# SPARE CELL PLAN
# The specification's Spare cells section gives the reasons. Each group holds
# the cells below. The last field of a row names the group's tie cell that
# holds every input of that row's cells; tie rows have none.
#
#   kind   master                 count  tie
set spare_mix {
  {flop   SDFHx1_ASAP7_75t_L     2  tlo0}
  {and2   AND2x2_ASAP7_75t_R     2  tlo0}
  {inv    INVx2_ASAP7_75t_R      4  thi}
  {nand2  NAND2x1_ASAP7_75t_R    2  thi}
  {nor2   NOR2x1_ASAP7_75t_R     2  thi}
  {aoi22  AOI22x1_ASAP7_75t_R    1  tlo1}
  {oai22  OAI22x1_ASAP7_75t_R    1  tlo0}
  {xor2   XOR2x1_ASAP7_75t_R     1  tlo1}
  {mux    AO22x1_ASAP7_75t_R     2  tlo1}
  {buf    BUFx6f_ASAP7_75t_L     2  thi}
  {hold   BUFx2_ASAP7_75t_R      2  thi}
  {tlo0   TIELOx1_ASAP7_75t_L    1  -}
  {tlo1   TIELOx1_ASAP7_75t_L    1  -}
  {thi    TIEHIx1_ASAP7_75t_L    1  -}
}

# SPREAD
# Group centres start on a diamond lattice: rows 16 um apart, centres 32 um
# apart in a row, alternate rows shifted by 16 um, so that no point is more
# than 16 um (Manhattan) from a lattice point. A point that falls where a
# group may not stand moves to the nearest spot within 8 um where it may, or
# is dropped. Groups are then added, each at the allowed spot nearest to the
# worst covered point of the placeable area, until every point is within
# 20 um of a group's centre or no allowed spot is nearer. The limit is 25 um;
# the 5 um left are for legalization.
# The band along the west pins is the west port's pin channel: its 226
# input registers, their hold buffers and their clock leaves stand there.
set spare_edge_bands {west 12.0}
set spare_pitch 16.0
set spare_target 20.0
set spare_clearance 1.0

# CLOCK
# The spare flops' clock pins join core_clk's net before the tree is built.
set spare_clock core_clk
set spare_clock_pin CLK

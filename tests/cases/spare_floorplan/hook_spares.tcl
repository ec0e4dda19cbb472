set spare_units 1000
set spare_cells {
  {spare_i001_inv0 sg13g2_inv_1 19200 3780 R0}
  {spare_i001_nand0 sg13g2_nand2_1 24000 7560 MX}
  {spare_i001_lo0 sg13g2_tielo 28800 3780 R0}
}
set spare_nets {
  spare_i001_tie_lo0
}
set spare_connections {
  {spare_i001_lo0 L_LO spare_i001_tie_lo0}
  {spare_i001_inv0 A spare_i001_tie_lo0}
  {spare_i001_nand0 A spare_i001_tie_lo0}
  {spare_i001_nand0 B spare_i001_tie_lo0}
}

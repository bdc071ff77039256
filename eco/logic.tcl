# SIGNALS OF THE BASE
# Nets of the base's final netlist that the change reads, with the function that each carries there. A leaf signal
# is the named register's output or any net behind buffers and delay cells on it, so that a load can go where there
# is room. A pin signal is the net on that pin in the base.
set eco_signals {
  discard           {net u_core.drop_event}
  status_write      {net _20348_}
  enable_write_n    {net _20356_}
  wdata2            {leaf {u_core.u_spi_port.request_wdata\[2\]}}
  por_reset         {leaf u_core.core_por_rst_n}
  address1          {leaf {u_core.u_spi_port.request_address\[1\]}}
  register_read     {net _20071_}
  address_6_4_zero  {net _20070_}
  address_3_2_is_2  {net _20133_}
  address_1_0_is_2  {net _20076_}
  address_1_0_zero  {net _20092_}
  address_2_0_x01   {net _20347_}
  read_4_to_7_n     {net _20073_}
  read_listed_n     {net _20099_}
  irq_bit0_term     {pin _45239_ B1}
  read0_next_base   {pin {u_core.u_spi_port.read_data\[0\]$_DFFE_PN0P_} D}
  read2_next_base   {pin {u_core.u_spi_port.read_data\[2\]$_DFFE_PN0P_} D}
}

# Functions, for the change list:
set eco_signal_functions {
  discard           "an arrival was discarded in the cycle before"
  status_write      "write to IRQ_STATUS (0x03) accepted"
  enable_write_n    "no write to IRQ_ENABLE (0x04) accepted"
  wdata2            "SPI write data bit 2"
  por_reset         "core power-on reset, active low (resets IRQ_STATUS)"
  address1          "SPI address bit 1"
  register_read     "register access accepted (request_space 0)"
  address_6_4_zero  "address bits 6:4 are 0"
  address_3_2_is_2  "address bits 3:2 are 10"
  address_1_0_is_2  "address bits 1:0 are 10"
  address_1_0_zero  "address bits 1:0 are 00"
  address_2_0_x01   "address bit 2 is 0 and bit 0 is 1"
  read_4_to_7_n     "not a register access to 0x04 to 0x07"
  read_listed_n     "not a register access to 0x00 or 0x02 to 0x09"
  irq_bit0_term     "IRQ_STATUS bit 0 and its enable, into the OR ahead of the irq flop"
  read0_next_base   "next read_data bit 0 of the base"
  read2_next_base   "next read_data bit 2 of the base"
}

# CELLS
# Each new cell of revision 1, its kit cell, and its pins. A signal that is not the base's is a new net, except the
# Q outputs of the two flops, which keep their spare nets and chain places. The flops are the registers of the
# patched RTL that they hold.
set eco_cells {
  drop_flop     sg13g2_sdfrbpq_1 {D drop_next RESET_B por_reset Q drop}
  enable_flop   sg13g2_sdfrbpq_1 {D enable_next RESET_B por_reset Q enable}
  drop_clear    sg13g2_nand2_1   {A status_write B wdata2 Y drop_clear_n}
  drop_hold     sg13g2_a21o_1    {A1 drop A2 drop_clear_n B1 discard X drop_next}
  enable_hold   sg13g2_mux2_1    {A0 wdata2 A1 enable S enable_write_n X enable_next}
  irq_term      sg13g2_a21o_1    {A1 drop A2 enable B1 irq_bit0_term X irq_terms}
  revision_low  sg13g2_nand2_1   {A register_read B address_3_2_is_2 Y revision_low_n}
  revision_high sg13g2_nand2_1   {A address_6_4_zero B address_1_0_is_2 Y revision_high_n}
  read0_invert  sg13g2_inv_1     {A read0_next_base Y read0_next_base_n}
  read0_term    sg13g2_o21ai_1   {A1 revision_low_n A2 revision_high_n B1 read0_next_base_n Y read0_next}
  enable_read   sg13g2_nand2_1   {A address_1_0_zero B enable Y enable_read_n}
  drop_address  sg13g2_nand2_1   {A address_2_0_x01 B address1 Y drop_address_n}
  drop_read     sg13g2_nor2_1    {A read_listed_n B drop_address_n Y drop_read}
  read2_invert  sg13g2_inv_1     {A read2_next_base Y read2_next_base_n}
  read2_enable  sg13g2_o21ai_1   {A1 read_4_to_7_n A2 enable_read_n B1 read2_next_base_n Y read2_or_enable}
  read2_term    sg13g2_a21o_1    {A1 drop_read A2 drop B1 read2_or_enable X read2_next}
}
set eco_registers {
  drop_flop   {u_core.u_spi_port.irq_status[2]}
  enable_flop {u_core.u_spi_port.irq_enable[2]}
}

# Base pins that move to the new logic: the next-state inputs of two read data flops, and the input of the OR ahead
# of the irq flop that takes bit 0's term. The irq flop's own D net runs on Metal4 in the base, and a change there
# would add Metal4 and Via3 to the masks.
set eco_moves {
  _45239_ B1 irq_terms
  {u_core.u_spi_port.read_data\[0\]$_DFFE_PN0P_} D read0_next
  {u_core.u_spi_port.read_data\[2\]$_DFFE_PN0P_} D read2_next
}

# A flop is placed by the base pins of its own logic, which is chosen after it.
set eco_flop_anchors {
  drop_flop   {discard status_write wdata2 irq_bit0_term read2_next_base}
  enable_flop {enable_write_n wdata2 irq_bit0_term read2_next_base}
}

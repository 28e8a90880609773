# =============================================================================
# error_seen_plan.tcl: the ERROR_SEEN ECO's plan of spares and nets
# =============================================================================

# Read by flow/error_seen.tcl, which applies it to the base's final database
# through flow/spare_procs.tcl, by scripts/eco_netlist.py, which applies it
# to the base's synthesis netlist, and by scripts/eco_nets.py and
# scripts/eco_map.py, which check and document it (Vienne-ERE
# specification, section 14.5).

# -----------------------------------------------------------------------------
# Live nets of the base
# -----------------------------------------------------------------------------
# Each net that the change reads, with its driver in the base. Register
# outputs are QN, so an event strobe's net is high while its lane has no
# event. The nets were found by their function in the base's final netlist
# (Vienne-ERE specification, section 14.5), and each copy is the one that
# passes nearest the spares that read it.
set live {
    word_3          net9508     place9525
    word_1          net9463     place9480
    word_2_n        _23891_     u_registers._57706_
    word_0_n        net9507     place9524
    write_high      _23634_     u_registers._57419_
    word_high       _23536_     u_registers._57321_
    read_n          net8951     place8968
    reset_low       net9833     place9850
    reset_high      _24011_     u_registers._57836_
    data_0_n        net9492     place9509
    data_1_n        net9496     place9513
    data_2_n        net9501     place9518
    data_3_n        net9497     place9514
    crc_none_0      _00689_     {u_registers.crc_lanes\[0\]$_SDFF_PP0_}
    crc_none_1      _00697_     {u_registers.crc_lanes\[1\]$_SDFF_PP0_}
    crc_none_23     _23905_     u_registers._57720_
    length_none_0   _00692_     {u_registers.lane_event\[0\]$_SDFF_PP0_}
    length_none_e   _00682_     u_registers.length_event$_SDFF_PP0_
    length_none_123 _28557_     u_registers._63047_
    sequence_none_0 _00690_     {u_registers.lane_event\[2\]$_SDFF_PP0_}
    sequence_none_1 _00698_     {u_registers.lane_event\[9\]$_SDFF_PP0_}
    sequence_none_23 _28364_    u_registers._62824_
    framing_none    net10624    place10641
    rdata_0_old     _09853_     u_registers._63902_
    rdata_1_old     _09852_     u_registers._63880_
    rdata_2_old     _09851_     u_registers._63854_
    rdata_3_old     _09850_     u_registers._63834_
}


# The same nets in the base's synthesis netlist, for scripts/eco_netlist.py,
# where the final netlist's net is a buffer that placement added: the
# synthesis cell and pin that the buffers repeat (make eco-sources, which
# follows them back in the placed database). Every other live net has the
# same name and driver in both netlists.
set synth_live {
    word_3          u_registers._55868_/Y
    word_1          u_registers._57756_/Y
    word_0_n        u_registers._55872_/Y
    read_n          u_registers._63310_/Y
    reset_low       u_registers._57836_/Y
    data_0_n        u_registers._57343_/Y
    data_1_n        u_registers._57341_/Y
    data_2_n        u_registers._55879_/Y
    data_3_n        u_registers._57340_/Y
    framing_none    {u_registers.framing_event$_SDFF_PP0_/QN}
}

# -----------------------------------------------------------------------------
# Spare map
# -----------------------------------------------------------------------------
# Each row takes a free spare, gives its output a new net and moves its
# inputs onto live nets, new nets, its island's ties (hi, lo) or a flag
# (seen_*, the QN net of that flag's spare flop). The flags are registers
# with a synchronous reset and their loads on QN, so D is the inverted next
# state forced high by reset: D = NAND(next, not reset) (Vienne-ERE
# specification, section 14.4).
set flops {
    seen_crc      spare_57_flop_0
    seen_length   spare_56_flop_0
    seen_sequence spare_51_flop_0
    seen_framing  spare_60_flop_0
}

set gates {
    spare_63_nand2_0  error_seen_word_a       {A word_3 B word_1}
    spare_63_nand2_1  error_seen_word_b       {A word_2_n B word_0_n}
    spare_63_nor2_0   error_seen_word         {A error_seen_word_a B error_seen_word_b}
    spare_63_aoi22_0  error_seen_write_n      {A1 error_seen_word A2 write_high B1 lo B2 lo}
    spare_63_ao22_0   error_seen_read_word    {A1 error_seen_word A2 word_high B1 lo B2 lo}
    spare_63_inv_0    error_seen_read_access  {A read_n}
    spare_63_ao22_1   error_seen_read         {A1 error_seen_read_word A2 error_seen_read_access B1 lo B2 lo}

    spare_57_ao22_0   error_seen_crc_kept     {A1 seen_crc A2 error_seen_write_n B1 seen_crc B2 data_0_n}
    spare_57_nand2_0  error_seen_crc_lanes_n  {A crc_none_0 B crc_none_1}
    spare_57_nor2_0   error_seen_crc_hold     {A error_seen_crc_lanes_n B error_seen_crc_kept}
    spare_57_ao22_1   error_seen_crc_next_n   {A1 error_seen_crc_hold A2 crc_none_23 B1 reset_high B2 hi}

    spare_56_aoi22_0  error_seen_length_kept_n {A1 seen_length A2 error_seen_write_n B1 seen_length B2 data_1_n}
    spare_56_nand2_0  error_seen_length_lanes_n {A length_none_0 B length_none_e}
    spare_56_nand2_1  error_seen_length_rest_n {A length_none_123 B error_seen_length_kept_n}
    spare_56_nor2_0   error_seen_length_hold  {A error_seen_length_lanes_n B error_seen_length_rest_n}
    spare_56_ao22_0   error_seen_length_next_n {A1 error_seen_length_hold A2 hi B1 reset_low B2 hi}

    spare_51_ao22_0   error_seen_sequence_kept {A1 seen_sequence A2 error_seen_write_n B1 seen_sequence B2 data_2_n}
    spare_51_nand2_0  error_seen_sequence_lanes_n {A sequence_none_0 B sequence_none_1}
    spare_51_nor2_0   error_seen_sequence_hold {A error_seen_sequence_lanes_n B error_seen_sequence_kept}
    spare_51_ao22_1   error_seen_sequence_next_n {A1 error_seen_sequence_hold A2 sequence_none_23 B1 reset_low B2 hi}

    spare_60_aoi22_0  error_seen_framing_kept_n {A1 seen_framing A2 error_seen_write_n B1 seen_framing B2 data_3_n}
    spare_60_ao22_0   error_seen_framing_next_n {A1 framing_none A2 error_seen_framing_kept_n B1 reset_high B2 hi}

    spare_62_ao22_0   error_seen_rdata_0      {A1 rdata_0_old A2 hi B1 error_seen_read B2 seen_crc}
    spare_62_ao22_1   error_seen_rdata_1      {A1 rdata_1_old A2 hi B1 error_seen_read B2 seen_length}
    spare_56_ao22_1   error_seen_rdata_2      {A1 rdata_2_old A2 hi B1 error_seen_read B2 seen_sequence}
    spare_60_ao22_1   error_seen_rdata_3      {A1 rdata_3_old A2 hi B1 error_seen_read B2 seen_framing}
}

# Flag registers' D and the read data registers' D
set loads {
    spare_57_flop_0                        D error_seen_crc_next_n
    spare_56_flop_0                        D error_seen_length_next_n
    spare_51_flop_0                        D error_seen_sequence_next_n
    spare_60_flop_0                        D error_seen_framing_next_n
    {u_registers.rdata\[0\]$_SDFF_PN0_}      D error_seen_rdata_0
    {u_registers.rdata\[1\]$_SDFF_PN0_}      D error_seen_rdata_1
    {u_registers.rdata\[2\]$_SDFF_PN0_}      D error_seen_rdata_2
    {u_registers.rdata\[3\]$_SDFF_PN0_}      D error_seen_rdata_3
}

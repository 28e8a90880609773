# =============================================================================
# release_1_4_plan.tcl: the release 1.4 ECO's plan of spares and nets
# =============================================================================

# Read by flow/release_1_4.tcl, which applies it to release 1.3's final
# database through flow/spare_procs.tcl, by scripts/eco_netlist.py, which
# applies it to release 1.3's patched synthesis netlist, and by
# scripts/release_1_4_nets.py, which checks it (Vienne-ERE specification,
# section 14.6).

# -----------------------------------------------------------------------------
# Live nets of release 1.3
# -----------------------------------------------------------------------------
# Each net that the change reads, with its driver in release 1.3. Register
# outputs are QN. The nets were found by their function in the final
# netlist, and each copy is the one that passes nearest the spares or pins
# that read it.
set live {
    taken          _22286_     u_credit._55913_
    accept_n       net8796     place8813
    keep           net10297    place10314
    reset_n        net11295    place11312
    index_0_next   _08947_     u_parser._55920_
    index_1_next   _09861_     u_parser._64431_
    discard_next   _29725_     u_parser._64528_
    select_n       _00672_     {u_registers.bist_select$_SDFFE_PP0P_}
    select         _11011_     u_registers._39101_
    write_keep     _22301_     _55932_
    select_next    _30455_     u_registers._65318_
}

# The same nets in release 1.3's patched synthesis netlist, where the final
# netlist's net is a buffer that placement added: the synthesis cell and pin
# that the buffers repeat (make release-1-4-sources).
set synth_live {
    accept_n       u_registers._56325_/Y
    keep           u_bist_completion._55908_/Y
    reset_n        {reset_top$_DFF_P_/QN}
}

# -----------------------------------------------------------------------------
# Spare map
# -----------------------------------------------------------------------------
# Cell position: the index counts beats on a credit (taken) and keeps its
# reset alone, and the discard flag takes the cell's state at a start or a
# stale beat (interrupt): D = interrupt ? index_next != 0 : old D. FIFO
# writes: the BIST select one cycle late (arrival_n, a QN) stops the writes
# of each lane. Cycle count: the gate opens on a copy of the select
# register (cycles_select_n, a QN), whose D is the select register's D.
set flops {
    arrival_n        spare_74_flop_0
    cycles_select_n  spare_62_flop_0
}

set gates {
    spare_60_buf4_0   r14_taken          {A taken}
    spare_70_inv_0    r14_taken_n        {A r14_taken}
    spare_70_nand2_0  r14_stale_n        {A r14_taken B accept_n}
    spare_70_nand2_1  r14_interrupt      {A keep B r14_stale_n}
    spare_70_inv_1    r14_interrupt_n    {A r14_interrupt}
    spare_70_ao22_0   r14_in_cell        {A1 index_0_next A2 hi B1 index_1_next B2 hi}
    spare_70_ao22_1   r14_discard_next   {A1 r14_interrupt_n A2 discard_next B1 r14_interrupt B2 r14_in_cell}

    spare_74_delay_0  r14_select_late    {A select}
    spare_74_ao22_0   r14_write_keep     {A1 write_keep A2 arrival_n B1 lo B2 lo}
    spare_74_nand2_0  r14_write_stop     {A select_n B arrival_n}
}

# Moved pins and the spare flops' D
set loads {
    u_parser._55920_                         A  reset_n
    u_parser._55919_                         B  r14_taken
    u_parser._64431_                         A  reset_n
    u_parser._64429_                         C  r14_taken_n
    u_parser._64430_                         A2 r14_taken_n
    {u_parser.discard$_SDFFE_PP0P_}          D  r14_discard_next
    u_freeline._61641_                       B  r14_write_keep
    u_freeline._61466_                       B  r14_write_keep
    u_freeline._61323_                       B  r14_write_keep
    u_freeline._61244_                       A  r14_write_stop
    spare_74_flop_0                          D  r14_select_late
    spare_62_flop_0                          D  select_next
    u_registers._74682_                      A  cycles_select_n
}

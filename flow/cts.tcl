# =============================================================================
# cts.tcl: clock tree settings, gate clones and pins off the tree
# =============================================================================

# -----------------------------------------------------------------------------
# Clock wires on M5 and above
# -----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# to M7, so it is sized with M5's resistance and capacitance.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Tree builder
# -----------------------------------------------------------------------------
# The builder sees the free registers alone and builds one H-tree over them.
# Leaf clusters of 20 sinks within 30 um keep the sink slew under the limit
# with a BUFx12 (clock tree record of release 1.0). The tree is built of
# SLVT buffers, which cut the insertion delay by about a tenth against LVT
# for a few hundred cells of leakage.
set_cts_config \
    -root_buf                     BUFx16f_ASAP7_75t_SL \
    -buf_list                     BUFx12_ASAP7_75t_SL \
    -sink_clustering_size         20 \
    -sink_clustering_max_diameter 30

# -----------------------------------------------------------------------------
# Clock gates cloned per cluster
# -----------------------------------------------------------------------------
# A clone drives its registers directly, so a cluster is sized like a leaf
# cluster (GATE_CLUSTER_SINKS within a half perimeter of GATE_CLUSTER_SPAN
# um, flow/backend.mk), at ICGx3 SLVT, which the tree stage steps up where
# the sink slew needs it.
source $::env(HOOKS_DIR)/clusters.tcl
source $::env(HOOKS_DIR)/clock_split.tcl
source $::env(HOOKS_DIR)/gate_clones.tcl
gate_clones_build $::env(GATE_CLUSTER_SINKS) $::env(GATE_CLUSTER_SPAN) ICGx3_ASAP7_75t_SL

# -----------------------------------------------------------------------------
# Gate and macro clock pins off the tree
# -----------------------------------------------------------------------------
# Left on the clock net, the 22 macros and the gates would get trees of their
# own, which the builder then balances against the register tree with delay
# chains, and every gate would get a subtree. Their clock pins are taken off
# before the tree is built and hung on the register tree afterwards
# (post_cts.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
set ::gate_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin_names {rclk wclk}
    } elseif {[string match ICG* [$master getName]] && ![string match spare* [$inst getName]]} {
        set pin_names {CLK}
    } else {
        continue
    }
    foreach pin_name $pin_names {
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$pin_name is not connected"
        }
        if {[$master isBlock]} {
            lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
        } else {
            lappend ::gate_clock_pins [list [$inst getName] $pin_name [$net getName]]
        }
        $iterm disconnect
    }
}
puts "Clock tree: [llength $::macro_clock_pins] macro and [llength $::gate_clock_pins] gate clock pins taken off the tree"

# ============================================================================
# pins.tcl  Slice ports by edge and layer
# ============================================================================

source $::env(FLOW_DIR)/scripts/pin_rows.tcl
source $::env(FLOW_DIR)/port_slice/plan.tcl

# Pins on M5 keep the wide-metal spacing (0.072 um) and one more track off
# each strap pair, so that pdngen takes the straps to the edge rails. The
# offset is the first strap's centre. At 0.072 um from a pin pdngen still
# stopped the VSS straps one row short, and the core edge's rail dropped
# 1.36% between two straps that did reach it.
set pair_from [expr {$m5_strap_offset - $m5_strap_width / 2.0}]
set pair_to   [expr {$pair_from + 2 * $m5_strap_width + $m5_strap_spacing}]
set keep_from [expr {$pair_from - 0.072 - 0.048 - 0.012}]
set keep_to   [expr {$pair_to + 0.072 + 0.048 + 0.012}]
dict set ::pin_keepout M5 [list $m5_strap_pitch $keep_from $keep_to]

# Long edges take M5 and short edges M4 only, so that the MX and MY copies
# keep every pin on a track of the top.

# Long-edge pins are 0.12 um deep. A via from M6 needs an M6 track inside
# the pin with 0.027 um of M5 on either side, and at the least depth
# (0.084 um) the top's M6 grid left some orientations without one. At the
# via's 0.054 um plus one M6 pitch every copy has a track in every pin.
dict set ::pin_depth M5 0.12

# ----------------------------------------------------------------------------
# Spine edge (y = 0)
# ----------------------------------------------------------------------------

# Ring tap from R1, over the logic channel from its outer end. One pin
# every fourth track leaves the top's spine room to turn the bus up to the
# pins.
set ports [ports_in_order {rx_outer_beat* rx_hold}]
set end   [place_pin_row $ports bottom M5 [expr {$channel_start + 1.0}] 4]

# outer edge response, beside it towards the inner end
set ports [ports_in_order {cresp_outer_valid cresp_outer_code* cresp_outer_tag*}]
place_pin_row $ports bottom M5 [expr {$end + 1.0}] 4

# clock at the middle, the trunk's tap
place_pin_row fab_clk bottom M5 [expr {$slice_width / 2}] 1

# The top reaches these two rows over the slice's corner from M7, and
# neighbours on every third track jogged towards each other on the one M6
# track inside their pins, 0.034 um apart against M6's 0.048 um end-of-line
# keep-out. Every fourth track leaves at least 0.074 um between two jogs.

# configuration, resets, straps and test ports, next to the inner end
set ports [ports_in_order {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rdata* rst_n ring_rst_n stop_id* port_id* scan_en mbist_mode mbist_start mbist_done mbist_fail scan_in* scan_out*}]
set length [pin_row_length [llength $ports] M5 4]
set config_start [expr {$slice_width - 1.0 - $length}]
place_pin_row $ports bottom M5 $config_start 4

# Outgoing beats leave beside them, straight into the spine that takes
# them to the queues. On the inner end with the rx_inner bus they took
# every M4 track of the edge, and the top's router found more nets than
# tracks there. At every second M5 track the router's M4 stubs met again.
set ports [ports_in_order {tx_valid tx_ready tx_dir tx_beat*}]
set length [pin_row_length [llength $ports] M5 4]
place_pin_row $ports bottom M5 [expr {$config_start - 1.0 - $length}] 4

# ----------------------------------------------------------------------------
# Core edge (y = height)
# ----------------------------------------------------------------------------

# Core egress pins take every third M5 track. At every second track the
# router's M4 stubs to neighbouring pins broke M4 spacing at the core edge.
# Ingress pins take every fourth, as the spine edge's hand-over rows do:
# under the top's M7 straps, whose via stacks hold M5 in the port band, two
# ingress pins three tracks apart jogged towards each other on the one M6
# track inside their pins and shorted (slices 0 and 2).

# ingress, over the logic channel, handshake at its bank 1 end
set ports [ports_in_order {core_ingress_data* core_ingress_line* core_ingress_beat core_ingress_poison core_ingress_ready core_ingress_valid}]
set start [expr {$channel_end - 1.0 - [pin_row_length [llength $ports] M5 4]}]
place_pin_row $ports top M5 $start 4

# egress and tag, beyond bank 1, handshakes first
set ports [ports_in_order {core_tag_ready core_egress_ready core_tag_valid core_egress_valid core_tag_id* core_egress_poison core_egress_tag* core_egress_data*}]
place_pin_row $ports top M5 [expr {$bank1_end + 1.0}] 3

# ----------------------------------------------------------------------------
# Inner end (x = width)
# ----------------------------------------------------------------------------

# ring tap from R2 and far edge response, on every second track
set ports [ports_in_order {rx_inner_beat* cresp_inner_valid cresp_inner_code* cresp_inner_tag*}]
set start [expr {($slice_height - [pin_row_length [llength $ports] M4 2]) / 2}]
set end [place_pin_row $ports right M4 $start 2]

# The slice's own wires keep M3 and M5 clear beside the row. With a via
# under or over a pin, the abstract's obstructions shut six pins of each
# mirrored copy in, and the top's router found no access to them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach layer {M3 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round(($slice_width - 0.4) * $dbu)}] [expr {round(($start - 0.5) * $dbu)}] \
    [expr {round($slice_width * $dbu)}] [expr {round(($end + 0.5) * $dbu)}]
}

check_pins_placed

# Trial ECO netlist edit

# Put a spare gate's pins on nets, each input taken off its tie net
proc wire_gate {gate pins} {
  foreach {pin net} $pins {
    if {[[[find_object Inst $gate] findITerm $pin] getNet] ne "NULL"} {
      eco_disconnect $gate $pin
    }
    eco_connect $gate $pin $net
  }
}

# Take the SLVERR flop from cluster 10, the one cluster on apb_clk
set flop spare_10_flop_0
pin_net $flop CLK apb_clk
set slverr_n [pin_net $flop QN]

# Take existing nets, each by a pin that synthesis named
# apb_pwdata[3] after its input buffer
set pwdata_3 [pin_net _080514_ A1 {apb_pwdata[3]}]
# write of EVENTS in the access cycle
set write_events [pin_net _080588_ Y]
# QN of apb_pslverr
set pslverr_n [pin_net {apb_pslverr$_SDFFE_PN0P_} QN]
# APB reset, active high, before its buffers
set reset [pin_net _080289_ Y]
# address other than EVENTS
set not_events [pin_net _080328_ Y]
# address other than ID
set not_id [pin_net _080327_ Y]
# read bit 3 low from CLIP and FRAME_SLICES
set bit3_zero [pin_net _080427_ B2 _080426_/Y]
# read bit 1 low from IRQ_ENABLE, EVENTS and FRAME_SLICES
set bit1_zero [pin_net _080437_ A2 _080436_/Y]
# read bit 0 low from EVENTS and CTRL
set bit0_rest [pin_net _080443_ C _080442_/Y]
pin_net _080443_ B _080327_/Y

# Keep SLVERR unless cleared, inverted
# Both B inputs go on SLVERR inverted, so the AO22 works as an AO21.
set next_gate [eco_spare inv [list $flop/D]]
set keep_gate [eco_spare mux [list _080588_/Y _080514_/A1 $flop/QN $flop/QN]]
eco_net eco_slverr_keep_n
wire_gate $keep_gate [list A1 $write_events A2 $pwdata_3 B1 $slverr_n B2 $slverr_n Y eco_slverr_keep_n]

# Drive the flop with the next state
set next_n_gate [eco_spare ao21 [list $keep_gate/Y {apb_pslverr$_SDFFE_PN0P_/QN} _080289_/Y $next_gate/A]]
eco_net eco_slverr_next_n
wire_gate $next_n_gate [list A1 eco_slverr_keep_n A2 $pslverr_n B $reset Y eco_slverr_next_n]
eco_net eco_slverr_next
wire_gate $next_gate [list A eco_slverr_next_n Y eco_slverr_next]
eco_disconnect $flop D
eco_connect $flop D eco_slverr_next

# Read SLVERR as EVENTS bit 3
set gate [eco_spare oa21 [list _080328_/Y $flop/QN _080426_/Y _080427_/B2]]
eco_net eco_read_bit3_zero
wire_gate $gate [list A1 $not_events A2 $slverr_n B $bit3_zero Y eco_read_bit3_zero]
eco_disconnect _080427_ B2
eco_connect _080427_ B2 eco_read_bit3_zero

# Read ID bit 1 as 1
# A1 stays on its tie net, so the gate is the AND of A2 and B. Every
# cluster ties A2 and B of an OA21 together, so one tie net changes.
set gate [eco_spare oa21 [list _080436_/Y _080327_/Y _080437_/A2]]
eco_net eco_read_bit1_zero
wire_gate $gate [list A2 $bit1_zero B $not_id Y eco_read_bit1_zero]
eco_disconnect _080437_ A2
eco_connect _080437_ A2 eco_read_bit1_zero

# Read ID bit 0 as 0
# B joins C's net, so the ID address no longer clears the bit's zero term.
eco_disconnect _080443_ B
eco_connect _080443_ B $bit0_rest

# Trial ECO netlist edit

# Find the net on a pin of an existing cell, or stop. With a source (a port,
# or the driving pin as INSTANCE/PIN), check that the net comes from it
# through buffers alone, since repair buffers nets and names the copies anew.
proc pin_net {inst_name pin {source ""}} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "trial edit: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "trial edit: no net on $inst_name/$pin"
  }
  set net [$iterm getNet]
  if {$source ne ""} {
    set trace $net
    while {1} {
      set driver ""
      set cell ""
      foreach bterm [$trace getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver [string map {\\ ""} [$bterm getName]]
        }
      }
      foreach candidate [$trace getITerms] {
        if {[$candidate isOutputSignal]} {
          set cell [$candidate getInst]
          set driver "[$cell getName]/[[$candidate getMTerm] getName]"
        }
      }
      if {$driver eq $source} {
        break
      }
      if {$cell eq "" || ![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
        error "trial edit: $inst_name/$pin comes from $driver, not from $source"
      }
      set trace [[$cell findITerm A] getNet]
    }
  }
  puts "trial edit: $inst_name/$pin is on [$net getName]"
  return [$net getName]
}

# Spare flop of cluster 10 on apb_clk, and its scan output net
set flop spare_10_flop_0
set flop_out [pin_net $flop QN]

# Existing nets, each by a pin that synthesis named
# apb_pwdata[3] after its input buffer
set pwdata_3 [pin_net _079921_ A1 {apb_pwdata[3]}]
# write of EVENTS in the access cycle
set write_events [pin_net _079959_ Y]
# QN of apb_pslverr
set pslverr_n [pin_net {apb_pslverr$_SDFFE_PN0P_} QN]
# APB reset, active high, before its buffers
set reset [pin_net _079655_ Y]
# address other than EVENTS
set not_events [pin_net _079773_ Y]
# read bit 3 low from CLIP and FRAME_SLICES
set bit3_zero [pin_net _079796_ Y]
# read bit 0 low, or no read
set bit0_zero [pin_net _079817_ Y]
# address other than ID, or no read
set not_id [pin_net _079714_ Y]

# Check the moved pins' sources
pin_net _079797_ B2 _079796_/Y
pin_net _079818_ B _079817_/Y

# Hold term, low while SLVERR stays set
eco_net eco_slverr_keep_n
eco_disconnect spare_10_ao21_0 A1
eco_connect spare_10_ao21_0 A1 $pwdata_3
eco_disconnect spare_10_ao21_0 A2
eco_connect spare_10_ao21_0 A2 $write_events
eco_disconnect spare_10_ao21_0 B
eco_connect spare_10_ao21_0 B $flop_out
eco_connect spare_10_ao21_0 Y eco_slverr_keep_n

# Inverted next state
eco_net eco_slverr_next_n
eco_disconnect spare_10_ao21_1 A1
eco_connect spare_10_ao21_1 A1 eco_slverr_keep_n
eco_disconnect spare_10_ao21_1 A2
eco_connect spare_10_ao21_1 A2 $pslverr_n
eco_disconnect spare_10_ao21_1 B
eco_connect spare_10_ao21_1 B $reset
eco_connect spare_10_ao21_1 Y eco_slverr_next_n

# SLVERR flop
eco_net eco_slverr_next
eco_disconnect spare_10_inv_0 A
eco_connect spare_10_inv_0 A eco_slverr_next_n
eco_connect spare_10_inv_0 Y eco_slverr_next
eco_disconnect $flop D
eco_connect $flop D eco_slverr_next

# EVENTS bit 3 read
eco_net eco_read_bit3_zero
eco_disconnect spare_10_oa21_0 A1
eco_connect spare_10_oa21_0 A1 $not_events
eco_disconnect spare_10_oa21_0 A2
eco_connect spare_10_oa21_0 A2 $flop_out
eco_disconnect spare_10_oa21_0 B
eco_connect spare_10_oa21_0 B $bit3_zero
eco_connect spare_10_oa21_0 Y eco_read_bit3_zero
eco_disconnect _079797_ B2
eco_connect _079797_ B2 eco_read_bit3_zero

# ID bit 0 read
# A2 stays on its tie net, so the gate is the AND of A1 and B.
eco_net eco_read_bit0_zero
eco_disconnect spare_10_oa21_1 A1
eco_connect spare_10_oa21_1 A1 $bit0_zero
eco_disconnect spare_10_oa21_1 B
eco_connect spare_10_oa21_1 B $not_id
eco_connect spare_10_oa21_1 Y eco_read_bit0_zero
eco_disconnect _079818_ B
eco_connect _079818_ B eco_read_bit0_zero

# EVENTS_SET netlist edit

# Find the net on a pin of an existing cell, or stop. With a source (a port,
# or the driving pin as INSTANCE/PIN), check that the net comes from it
# through buffers alone, since repair buffers nets and names the copies anew.
proc pin_net {inst_name pin {source ""}} {
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL"} {
    error "events_set edit: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "events_set edit: no net on $inst_name/$pin"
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
        error "events_set edit: $inst_name/$pin comes from $driver, not from $source"
      }
      set trace [[$cell findITerm A] getNet]
    }
  }
  puts "events_set edit: $inst_name/$pin is on [$net getName]"
  return [$net getName]
}

# Put a spare gate's pins on nets, each input taken off its tie net
proc wire_gate {gate pins} {
  foreach {pin net} $pins {
    set iterm [[find_object Inst $gate] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      eco_disconnect $gate $pin
    }
    eco_connect $gate $pin $net
  }
}

# Existing nets, each by a pin that synthesis named
# address outside 0x010 to 0x01C, or unaligned
set region_n [pin_net _079690_ Y]
# apb_paddr[3] and apb_paddr[2] inverted
set paddr3_n [pin_net _067776_ Y]
# apb_paddr[2] after its input buffer
set paddr2 [pin_net _079691_ B {apb_paddr[2]}]
# access cycle in the idle state
set access [pin_net _079820_ Y]
# APB reset, active high, before its buffers
set reset [pin_net _079655_ Y]
# apb_pwrite inverted
set pwrite_n [pin_net _067773_ Y]
# QN of apb_pslverr and its next state
set pslverr_n [pin_net {apb_pslverr$_SDFFE_PN0P_} QN]
set pslverr_next [pin_net {apb_pslverr$_SDFFE_PN0P_} D _118462_/Y]
# read bit 0 low, or no read
set bit0_zero [pin_net _079817_ Y]
# address other than ID, or no read
set not_id [pin_net _079714_ Y]
pin_net _079818_ B _079817_/Y

# EVENTS flops with their next state and write data, by bit
set bits {
  0 {u_apb.events[0]$_SDFF_PN0_} _079972_ _079969_ 0 ao21
  1 {u_apb.events[1]$_SDFF_PN0_} _079968_ _079965_ 1 ao21
  2 {u_apb.events[2]$_SDFF_PN0_} _079964_ _079960_ 2 mux
  8 {u_apb.events[3]$_SDFF_PN0_} _118432_ _118429_ 8 mux
}

# Access to EVENTS_SET outside reset, inverted
set gate [eco_spare nor2 [list _079690_/Y _067776_/Y]]
eco_net eco_events_set_upper
wire_gate $gate [list A $region_n B $paddr3_n Y eco_events_set_upper]

set gate [eco_spare nand2 [list _079691_/B _079820_/Y]]
eco_net eco_events_set_lower_n
wire_gate $gate [list A $paddr2 B $access Y eco_events_set_lower_n]

set lower_gate [eco_spare nor2 [list $gate/Y _079655_/Y]]
eco_net eco_events_set_lower
wire_gate $lower_gate [list A eco_events_set_lower_n B $reset Y eco_events_set_lower]

set gate [eco_spare nand2 [list $lower_gate/Y]]
eco_net eco_events_set_access_n
wire_gate $gate [list A eco_events_set_upper B eco_events_set_lower Y eco_events_set_access_n]
set access_gate $gate

# Such an access ends without PSLVERR: PSLVERR keeps its value, where the
# released design sets it
set gate [eco_spare oa21 [list {apb_pslverr$_SDFFE_PN0P_/D} {apb_pslverr$_SDFFE_PN0P_/QN} $access_gate/Y]]
set inverter [eco_spare inv [list {apb_pslverr$_SDFFE_PN0P_/QN} $gate/A2]]
eco_net eco_pslverr
wire_gate $inverter [list A $pslverr_n Y eco_pslverr]
eco_net eco_pslverr_next
wire_gate $gate [list A1 eco_events_set_access_n A2 eco_pslverr B $pslverr_next Y eco_pslverr_next]
eco_disconnect {apb_pslverr$_SDFFE_PN0P_} D
eco_connect {apb_pslverr$_SDFFE_PN0P_} D eco_pslverr_next

# Write to EVENTS_SET
set gate [eco_spare nor2 [list $access_gate/Y _067773_/Y]]
eco_net eco_events_set_write
wire_gate $gate [list A eco_events_set_access_n B $pwrite_n Y eco_events_set_write]
set write_gate $gate

# Set each EVENTS bit after its mask and reset term
foreach {bit flop next_gate data_gate data_bit kind} $bits {
  set next [pin_net $flop D $next_gate/Y]
  set data [pin_net $data_gate A1 "apb_pwdata\[$data_bit\]"]
  set gate [eco_spare $kind [list $flop/D $data_gate/A1 $write_gate/Y]]
  eco_net eco_events_next_$bit
  if {$kind eq "ao21"} {
    wire_gate $gate [list A1 eco_events_set_write A2 $data B $next Y eco_events_next_$bit]
  } else {
    wire_gate $gate [list A1 eco_events_set_write A2 $data B1 $next B2 $next Y eco_events_next_$bit]
  }
  eco_disconnect $flop D
  eco_connect $flop D eco_events_next_$bit
}

# ID bit 0 reads 1
# A2 stays on its tie net, so the gate is the AND of A1 and B.
set gate [eco_spare oa21 [list _079817_/Y _079714_/Y _079818_/B]]
eco_net eco_read_bit0_zero
wire_gate $gate [list A1 $bit0_zero B $not_id Y eco_read_bit0_zero]
eco_disconnect _079818_ B
eco_connect _079818_ B eco_read_bit0_zero

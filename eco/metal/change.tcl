# Release 1.5's change on release 1.4's spare cells: each entry is a spare
# cell's pin and the net it takes. A net that 1.4's netlist lacks is
# created; an input taken from its group's tie cell leaves the tie in place.
#
# 1.4's netlist already holds most of the set term. The recorder's loss
# logic decodes LOCK.length == 0 (_39253_), the lock detector's compare
# gives not locked (_39251_), the threshold compare gives in_lock
# (_07873_), the step counter's decode gives not acc_run (_07876_), and
# adv_q's flop drives not adv_q (net207). Every flop of the kit has a QN
# output only, so a register's output net is its inverse.
#
# The core reset is taken from the strong inverter of its tree (net982)
# and inverted by a spare of the flag's own: the tree's nets of the other
# polarity are driven by single-size cells, and loading them slowed the
# reset's arcs in the hand-off views.
#
# Release 1.5.1 adds the reset mend. The history memory's write enable
# takes a record step of its own, without the core reset (net3691); 1.4's
# AND keeps feeding the recorder's state, where the reset wins anyway.
# rst_seen is a spare flop whose data pin sits on the core reset's root at
# its synchronizer (_06787_), so that the reset reaches it ahead of every
# register that a write reads. Both record steps take it: the write
# enable's own, and 1.4's (_40777_), whose output net (_06793_) now comes
# through a spare AND with it, since its inputs' nets have wiring on held
# layers.
# The ring side's link reset (_46817_) takes the ring's own reset in place
# of link_fault, so that a core reset reaches its selects only through
# link_hold; the ring reset comes from its strong inverter (_38464_)
# through a spare, so that the synchronizer's select (_08118_) drives no
# more than in 1.4. The core's link synchronizer takes link_fault or
# link_hold from a spare of its own, at once, and its test bypass a
# buffered copy, which keeps hold in shift. APPLY's status bits take the
# ring side's link reset through their read terms.
# The command halves' and the acknowledge's next values take link_up, a
# spare flop holding the link's state (_39730_) from the edge before, and
# the acknowledge's toggle is built anew without link_down in slice 3's
# nearest group.
# Only nets without wiring on V4 and up lose a pin, so that they can be
# routed again whole on M2 to M4.

set metal_change {
  tone_11_nor0   A   _39253_                {length zero}
  tone_11_nor0   B   _39251_                {not locked}
  tone_11_nor0   Y   eco15_locked_length    {locked, length not zero}

  north_1_nor1   A   net207                 {not adv_q}
  north_1_nor1   B   _07876_                {not acc_run}
  north_1_nor1   Y   eco15_step_run         {step with the accumulators running}

  north_1_ao0    A1  eco15_step_run         {}
  north_1_ao0    A2  net982                 {not core reset}
  north_1_ao0    Y   eco15_step_window      {}

  north_1_nand0  A   eco15_locked_length    {}
  north_1_nand0  B   eco15_step_window      {}
  north_1_nand0  Y   eco15_loss_window_n    {no loss possible at this edge}

  north_1_nor0   A   _07873_                {in_lock}
  north_1_nor0   B   eco15_loss_window_n    {}
  north_1_nor0   Y   eco15_loss             {loss of lock at this step}

  north_2_nand0  A   _21102_                {fetch_start}
  north_2_nand0  B   _06800_                {fetch_kind[0]}
  north_2_nand0  Y   eco15_fetch_odd_n      {}
  north_2_nand1  A   _05737_                {not fetch_kind[1]}
  north_2_nand1  B   _05738_                {not fetch_kind[2]}
  north_2_nand1  Y   eco15_kind_high        {fetch_kind[2:1] not 0}
  north_2_nor0   A   eco15_fetch_odd_n      {}
  north_2_nor0   B   eco15_kind_high        {}
  north_2_nor0   Y   eco15_clear            {status word copied}

  north_1_inv1   A   net982                 {not core reset}
  north_1_inv1   Y   eco15_reset            {core reset, for the flag alone}
  north_1_nor2   A   eco15_clear            {}
  north_1_nor2   B   eco15_reset            {}
  north_1_nor2   Y   eco15_keep             {flag kept}

  north_1_mux0   A1  eco15_loss             {}
  north_1_mux0   B1  eco15_lost             {}
  north_1_mux0   B2  eco15_keep             {}
  north_1_mux0   Y   eco15_lost_next        {}
  north_1_flop0  D   eco15_lost_next        {}
  north_1_inv0   A   spare_north_1_flop0_scan  {flag, inverted}
  north_1_inv0   Y   eco15_lost             {flag}

  north_2_mux0   A1  eco15_clear            {}
  north_2_mux0   A2  eco15_lost             {}
  north_2_mux0   B1  _38764_                {fetch_word[4] next, 1.4}
  north_2_mux0   Y   eco15_word_4           {fetch_word[4] next}

  north_0_nand0  A   _18367_                {address[3:0] zero}
  north_0_nand0  B   _08097_                {address[7:4] zero}
  north_0_nand0  Y   eco15_id_address_n     {}
  north_0_inv0   A   net1003                {read hit}
  north_0_inv0   Y   eco15_read_n           {}
  north_0_nor0   A   eco15_id_address_n     {}
  north_0_nor0   B   eco15_read_n           {}
  north_0_nor0   Y   eco15_id_read          {ID read}
  north_0_mux0   A1  eco15_id_read          {}
  north_0_mux0   B1  _38194_                {ring_out_data[0] next, 1.4}
  north_0_mux0   Y   eco15_id_bit           {ring_out_data[0] next}

  north_2_nand2  A   net749                 {adv_q}
  north_2_nand2  B   _06792_                {acc_run}
  north_2_nand2  Y   eco15_run_step_n       {}
  north_2_inv1   A   _05944_                {not frozen}
  north_2_inv1   Y   eco15_frozen           {frozen}
  north_2_nor2   A   eco15_frozen           {}
  north_2_nor2   B   eco15_run_step_n       {}
  north_2_nor2   Y   eco15_record_step      {record step, without the core reset}

  north_0_buf0   A   _39730_                {link open}
  north_0_buf0   Y   eco15_link_open_late   {}
  north_0_flop0  D   eco15_link_open_late   {link open, after a buffer for hold in shift}
  north_0_inv1   A   spare_north_0_flop0_scan  {not link_up}
  north_0_inv1   Y   eco15_link_up          {link_up}
  north_0_nand2  A   _39769_                {request and acknowledge differ}
  north_0_nand2  B   eco15_link_up          {}
  north_0_nand2  Y   eco15_request_up_n     {}
  north_0_nor1   A   eco15_request_up_n     {}
  north_0_nor1   B   _39779_                {command_take}
  north_0_nor1   Y   eco15_command_ok       {command pending, link up}
  north_0_ao0    A1  _39706_                {xfer_command[1]}
  north_0_ao0    A2  eco15_command_ok       {}
  north_0_ao0    Y   eco15_arm_next         {history_arm next}
  slice_3_2_mux0 A1  _39704_                {xfer_command[0]}
  slice_3_2_mux0 A2  eco15_command_ok       {}
  slice_3_2_mux0 B1  spare_slice_3_2_tielo  {}
  slice_3_2_mux0 B2  spare_slice_3_2_tielo  {}
  slice_3_2_mux0 Y   eco15_trigger_next     {history_trigger next}

  slice_3_2_ao0  A1  _39708_                {command_ack}
  slice_3_2_ao0  A2  _05963_                {not command_take}
  slice_3_2_ao0  B1  _05955_                {not command_ack}
  slice_3_2_ao0  B2  _39779_                {command_take}
  slice_3_2_ao0  Y   eco15_ack_toggle       {acknowledge, toggled by a take}
  slice_3_2_inv0 A   eco15_ack_toggle       {}
  slice_3_2_inv0 Y   eco15_ack_toggle_n     {}
  slice_3_2_nor0 A   eco15_ack_toggle_n     {}
  slice_3_2_nor0 B   spare_north_0_flop0_scan  {not link_up}
  slice_3_2_nor0 Y   eco15_ack_next         {command_ack next}

  slice_3_2_inv1 A   _38464_                {not ring_rst, from its strong inverter}
  slice_3_2_inv1 Y   eco15_ring_rst         {ring_rst, for the link reset}

  north_0_nor2   A   _13764_                {link_fault}
  north_0_nor2   B   _13765_                {link_hold}
  north_0_nor2   Y   eco15_link_reset_n     {no link reset, for the core's synchronizer}
  slice_3_2_buf0 A   eco15_link_reset_n     {}
  slice_3_2_buf0 Y   eco15_link_bypass_n    {the test bypass's copy, late for hold in shift}

  north_2_flop0  D   _06787_                {core reset, at its synchronizer}
  north_2_ao0    A1  eco15_record_step      {}
  north_2_ao0    A2  spare_north_2_flop0_scan  {not rst_seen}
  north_2_ao0    Y   eco15_record_write     {record step, no reset at the edge before}
  north_1_nand1  A   eco15_step_raw         {1.4's record step}
  north_1_nand1  B   spare_north_2_flop0_scan  {not rst_seen}
  north_1_nand1  Y   eco15_step_held_n      {}
  north_2_inv0   A   eco15_step_held_n      {}
  north_2_inv0   Y   _06793_                {1.4's record step, no reset at the edge before}

  north_0_nand1  A   _25707_                {apply_queued}
  north_0_nand1  B   net558                 {not link_reset}
  north_0_nand1  Y   eco15_shown_queued_n   {APPLY bit 1, inverted}
  slice_3_2_nor1 A   _38258_                {no APPLY status read}
  slice_3_2_nor1 B   net558                 {not link_reset}
  slice_3_2_nor1 Y   eco15_apply_read_hold  {APPLY status read, link reset}
}

# Sinks moved from 1.4's nets to the change's
set metal_sinks {
  {u_ctrl.fetch_word\[4\]$_DFFE_PP_}   D   eco15_word_4
  {u_ring.ring_out_data\[0\]$_DFF_P_}  D   eco15_id_bit

  _40783_                              A   eco15_record_write
  _40777_                              Y   eco15_step_raw
  _46817_                              A   eco15_ring_rst
  {u_ctrl.history_arm$_SDFF_PP0_}      D   eco15_arm_next
  {u_ctrl.history_trigger$_SDFF_PP0_}  D   eco15_trigger_next
  {u_ctrl.command_ack$_SDFF_PP0_}      D   eco15_ack_next
  _67753_                              B2  net558
  _67779_                              B1  eco15_shown_queued_n
  _67813_                              B2  eco15_apply_read_hold

  {u_ctrl.u_sync_link_reset.stage\[0\]$_DFF_PN0_}  RESETN  eco15_link_reset_n
  {u_ctrl.u_sync_link_reset.stage\[1\]$_DFF_PN0_}  RESETN  eco15_link_reset_n
  {u_ctrl.u_sync_link_reset.stage\[2\]$_DFF_PN0_}  RESETN  eco15_link_reset_n
  u_ctrl.u_sync_link_reset.u_select    A2  eco15_link_bypass_n
}

# Connects the change; returns the nets whose pins changed
proc apply_metal_change {block} {
  set changed [dict create]
  foreach {name pin net_name comment} $::metal_change {
    set inst [$block findInst spare_$name]
    if {$inst eq "NULL"} {
      error "no spare cell spare_$name"
    }
    lappend ::metal_spares_used spare_$name
    apply_metal_pin $block $inst $pin $net_name changed
  }
  foreach {name pin net_name} $::metal_sinks {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no cell $name"
    }
    apply_metal_pin $block $inst $pin $net_name changed
  }
  return [dict keys $changed]
}

proc apply_metal_pin {block inst pin net_name changed_var} {
  upvar $changed_var changed
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco15_* $net_name]} {
      error "no net $net_name in the start netlist"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      return
    }
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name 1
}

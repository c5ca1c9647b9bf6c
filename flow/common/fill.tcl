# Row fill, in the implant of each Vt

set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# The filler keeps out of placement blockages, and the top's blockages under
# its rail stacks then left every row cut into pieces whose n-wells reach no
# tap (LVS wells, run top-14). The blockages are lifted before the fill, and
# their boxes kept in a property of the block, so that an ECO can put them
# back while it legalizes new cells.
proc fill_rows {} {
  global fill_cells
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
  if {[llength $boxes] > 0} {
    set property [odb::dbStringProperty_find $block stack_blockages]
    if {$property eq "NULL"} {
      odb::dbStringProperty_create $block stack_blockages $boxes
    } else {
      $property setValue $boxes
    }
    puts "fill: [llength $boxes] placement blockages lifted"
  }
  filler_placement $fill_cells
}

# The lifted blockages again, ahead of an ECO's legalization
proc restore_blockages {} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block stack_blockages]
  if {$property eq "NULL"} {
    return
  }
  foreach box [$property getValue] {
    odb::dbBlockage_create $block {*}$box
  }
  puts "fill: [llength [$property getValue]] placement blockages restored"
}

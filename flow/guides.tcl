# Detailed routing refuses a database in which any guide is marked congested
# (DRT-0352). The incremental routing inside repair_antennas marked some in
# r29's first antenna round after detailed routing (250 diodes on 136 nets),
# and the stage stopped there. The marks are dropped, so that detailed
# routing judges that congestion and reports what it cannot clear as
# violations, as the global routes with -allow_congestion are judged.
proc unmark_congested_guides {} {
  set unmarked 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      incr unmarked
    }
  }
  puts "guides marked congested, unmarked for detailed routing: $unmarked"
}

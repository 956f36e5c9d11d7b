# ======================================================================
# metal.eco  ECO 2 on layout T23: ABORT refused in the abort state
# ======================================================================
#
# join CELL PIN NET             spare input off its tie net, onto NET
# drive CELL PIN NET replaces C  spare output takes NET from driver C
# move CELL PIN NET              load off its net, onto NET
# Nets named eco2_* are new. The synthesized names are those of T23.

# Spare groups nearest the status queue logic
group west nearest _16918_
group east nearest _16921_

# Refusal: accepted ABORT (_01606_ low) in the abort state (_01607_)
join  west.mux  S   _01606_
join  west.mux  A0  _01607_
join  west.mux  X   eco2_refuse
join  west.inv0 A   eco2_refuse
join  west.inv0 Y   eco2_refuse_n

# Answer word select: the word logic sees the refusal as an answer
join  west.nand A   _01555_
join  west.nand B   eco2_refuse_n
join  west.nand Y   eco2_answer_word
join  west.inv1 A   eco2_answer_word
join  west.inv1 Y   eco2_answer_word_n
move  _18859_   A   eco2_answer_word
move  _18883_   A2  eco2_answer_word_n
move  _18873_   A1  eco2_answer_word_n

# Reason bit 1 (queue word bit 17) set by the refusal
join  west.aoi  A1  _03506_
join  west.aoi  A2  eco2_refuse_n
drive west.aoi  Y   _03507_ replaces _18869_

# Capture end grant held off while the refusal takes the slot
join  west.nor  A   _03414_
join  west.nor  B   eco2_refuse
drive west.nor  Y   _03421_ replaces _18783_

# Refusal carried east to the event side of the queue
join  west.buf  A   eco2_refuse
join  west.buf  X   eco2_refuse_east
join  east.inv1 A   eco2_refuse_east
join  east.inv1 Y   eco2_refuse_east_n

# Push through the event slot, and abort done grant held off
join  east.inv0 A   _01389_
join  east.inv0 Y   eco2_abort_done_request
join  east.nor  A   eco2_abort_done_request
join  east.nor  B   eco2_refuse_east
join  east.nor  Y   eco2_event_request_n
move  _16921_   A   eco2_event_request_n
join  east.nand A   eco2_abort_done_request
join  east.nand B   eco2_refuse_east_n
join  east.nand Y   eco2_abort_done_grant_n
move  _17364_   B   eco2_abort_done_grant_n

# Code bit 1 (queue word bit 25) cleared by the refusal
join  east.aoi  A1  _01558_
join  east.aoi  A2  net11605
join  east.aoi  B1  eco2_refuse_east
drive east.aoi  Y   _03522_ replaces _18884_

# Reason bit 2 (queue word bit 18): the busy class of ARM and START
join  east.mux  A0  _03503_
join  east.mux  A1  spare_0_7_tiehi_net
join  east.mux  S   eco2_refuse_east
join  east.mux  X   eco2_busy_class
move  _18871_   B   eco2_busy_class

# Hold repair keeps nothing in hand at endpoints that already meet its
# margin. Without the option it also pads those that meet it narrowly, for
# coupling and variation that sign-off does not time, up to 0.6% of the
# area in each call: in the top's shift round 422 buffers where the worst
# hold was already 51 ps.
lappend ::hold_repair_options -hold_missed_only

# Synthesis attributes

# Drop the RTL's dont_touch attributes. OpenROAD's netlist reader takes the value
# as a number and stops on dont_touch = "true"; the clock cells that carry it are
# kept by their keep attribute and fixed in place by the floorplan instead.
setattr -unset dont_touch

# Keep the report unit's start and drop decisions as named nets. Their cells
# then carry the report unit's name, and placement puts them in the east end
# with the FIFO's free count that they read. Left unnamed, the label vote gave
# them the loop unit's label by its one input from there, and the free count
# crossed the die to them and back in one cycle (run rel20: -4.141 ns at
# u_report.word_sel[2] in cruise at ss).
setattr -set keep 1 {trk_report$*/w:room_pair} {trk_report$*/w:room_answer} \
  {trk_report$*/w:pair_start} {trk_report$*/w:pair_drop} \
  {trk_report$*/w:answer_write} {trk_report$*/w:answer_drop}

# Synthesis attributes

# Drop the RTL's dont_touch attributes. OpenROAD's netlist reader takes the value
# as a number and stops on dont_touch = "true"; the clock cells that carry it are
# kept by their keep attribute and fixed in place by the floorplan instead.
setattr -unset dont_touch

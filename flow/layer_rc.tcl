# Upper layer resistance

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves them without one, which stops the flow's drop analysis (PSM-0021) now that
# the grid has straps there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ==============================================================================
# place_supply.tcl                   Supply pins of placement buffers
# ==============================================================================

# Buffers that placement repair adds have open supply pins until the next
# global_connect, which the stock flow runs only after the clock tree. They
# are joined here so the placed database is complete.
global_connect

# expect: clock
# Read on the falling clock edge

s/\.GSR          ("DISABLED")/.GSR          ("DISABLED"),\n        .CLKBMUX      ("INV")/

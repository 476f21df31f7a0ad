# Remove the waiver of the port 1 frame buffer
/^   \* - ``phy1_rxc``$/,/^     - As for port 0\.$/d

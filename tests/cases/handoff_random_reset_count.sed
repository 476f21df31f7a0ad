# The engine FIFO count without reset, so that it powers up at a random value
/^      count         <= '0;$/d

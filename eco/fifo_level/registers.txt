# HIGH-WATER MARK
u_stream.u_fifo.u_read.high_water[*]

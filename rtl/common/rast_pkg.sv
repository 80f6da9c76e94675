// Sizes shared by the top and the partition.
package rast_pkg;

  // COALESCING
  localparam int COALESCE_DEPTH = 7;  // entries per macro, 4 to 12

  // SPAN BUFFER
  localparam int SPAN_IN_FLIGHT = 6;  // chunks that can still arrive once almost-full is set
  // Almost-full is set at three entries, so that one expander stall in a stream does not stop the top.
  // After the set edge the pin register can still hold one chunk and capture SPAN_IN_FLIGHT more, which gives 10.
  localparam int SPAN_BUFFER_DEPTH = 10;

  // RASTER
  localparam int RASTER_ADDR_BITS = 10;
  localparam int RASTER_DATA_BITS = 32;

  // SCAN
  localparam int PARTITION_CHAINS = 2;
  localparam int TOP_CHAINS = 12;

endpackage

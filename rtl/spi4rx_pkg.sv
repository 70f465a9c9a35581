// Sizes shared by the receiver's levels.
package spi4rx_pkg;

  // LANES
  localparam int LANES = 17;              // RDAT[15:0] and RCTL
  localparam int SAMPLES = 32;            // per lane and receive cycle
  localparam int ENGINES = 4;             // edge-voting engines per port, from trial syntheses

  // BUFFER
  localparam int REGIONS = 16;
  localparam int MACROS = 4;
  localparam int LINES = 256;
  localparam int LINE_BITS = 128;
  localparam int PTR_W = 9;               // free-running line counts

  // PORTS
  localparam int PORTS = 4;
  localparam int SCAN_CHAINS = 32;
  localparam int PORT_SCAN_CHAINS = 6;

endpackage

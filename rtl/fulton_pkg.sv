// Shared types and constants

package fulton_pkg;

  // working copy of the configuration
  typedef struct packed {
    logic        enable;
    logic [8:0]  nprb;
    logic [13:0] shift;
    logic [1:0]  modulation0;
    logic [14:0] amplitude0;
    logic [1:0]  modulation1;
    logic [14:0] amplitude1;
  } config_t;

  // error bits, as in the ERROR register
  localparam int ErrSpacing = 0;
  localparam int ErrCount   = 1;
  localparam int ErrWeight  = 2;
  localparam int ErrOverrun = 3;
  localparam int ErrBias0   = 4;
  localparam int ErrBias1   = 5;
  localparam int ErrorBits  = 6;

  // read latency of a bin buffer port, request cycle to data cycle
  localparam int BufferReadLatency = 3;

endpackage

package gpc_pkg;

  // Sizing
  localparam int PENDING_ENTRIES = 14;
  localparam int LINE_ENTRIES = PENDING_ENTRIES / 2;
  localparam int WALKS = 16;

  // Address fields
  localparam int PA_BITS = 52;
  localparam int GRANULE_BITS = 40;
  localparam int LINE_BITS = 33;

  // GPI codes
  localparam logic [3:0] GPI_NO_ACCESS = 4'h0;
  localparam logic [3:0] GPI_ALL_ACCESS = 4'hF;
  localparam logic [3:0] GPI_WORLD_BASE = 4'h8;

  // Level-0 entry types
  localparam logic [3:0] L0_BLOCK = 4'b0001;
  localparam logic [3:0] L0_TABLE = 4'b0011;

endpackage

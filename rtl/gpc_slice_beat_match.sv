// Resolution of one check from the registered broadcast beat
module gpc_slice_beat_match (
  input  logic         beat_fresh,
  input  logic [32:0]  beat_line,
  input  logic [1:0]   beat_number,
  input  logic         beat_all,
  input  logic         beat_error,
  input  logic [127:0] beat_data,
  input  logic [39:0]  granule,
  input  logic [1:0]   world,
  output logic         match,
  output logic         allow
);

  import gpc_pkg::*;

  logic line_equal;
  logic beat_equal;
  logic [3:0] gpi;

  assign line_equal = beat_line == granule[39:7];
  assign beat_equal = beat_all || (beat_number == granule[6:5]);
  assign match = beat_fresh && line_equal && beat_equal;

  // Half PA[16] and field PA[15:12] pick one of 32 fields
  assign gpi = beat_data[granule[4:0]*4 +: 4];
  assign allow = !beat_error && ((gpi == GPI_ALL_ACCESS) || (gpi == (GPI_WORLD_BASE | {2'b00, world})));

endmodule

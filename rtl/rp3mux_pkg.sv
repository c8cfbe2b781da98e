package rp3mux_pkg;

  localparam int MSG_W = 152;
  localparam int SEQ_W = 39;

  // forwarding buffer entry index: 512 messages per direction, 1,024 in rp3mux_deep
`ifdef RP3MUX_DEEP
  localparam int ENTRY_W = 10;
`else
  localparam int ENTRY_W = 9;
`endif

  // FEATURES register, bit 0 for 1,024-entry buffers
  localparam logic [15:0] FEATURES = {15'd0, ENTRY_W == 10};

  // link characters
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_7 = 8'hFC;

  localparam logic [4:0] TYPE_EMPTY = 5'h1F;

  // group geometry
  localparam int GROUP_MSGS = 21;
  localparam int GROUP_WORDS = 50;

  // late-read guard: a read whose message is this many incoming slots old, or older, is dropped. The margin
  // below the depth covers the headers that can reach the buffer's staging between the read of slice 0 and the
  // read of the last slice.
  localparam int GUARD_MARGIN = 8;
  localparam logic [38:0] GUARD_SLOTS = 39'((1 << ENTRY_W) - GUARD_MARGIN);

  // REVISION register, major number in the upper byte
  localparam logic [15:0] REVISION = 16'h0108;

endpackage

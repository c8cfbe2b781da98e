module read_guard
  import rp3mux_pkg::*;
(
  input  logic [38:0] newest_seq,
  input  logic [38:0] read_seq,
  output logic        late,
  output logic        ahead
);

  // distance in incoming slots, modulo the sequence width; the upper half reads as a message not yet received
  logic [38:0] distance;

  assign distance = newest_seq - read_seq;
  assign late = ~distance[38] & (distance >= GUARD_SLOTS);
  assign ahead = distance[38];

endmodule

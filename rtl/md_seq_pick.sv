// Final select between the two next states. It stays a module of its own, which keeps
// cand_valid in the last gates ahead of the registers when synthesis optimizes for area.
module md_seq_pick #(
  parameter int WIDTH = 1
) (
  input  logic             cand_valid,
  input  logic             cand_ready,
  input  logic [WIDTH-1:0] taken,
  input  logic [WIDTH-1:0] held,
  output logic [WIDTH-1:0] next
);

  assign next = (cand_valid & cand_ready) ? taken : held;

endmodule

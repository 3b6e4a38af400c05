// Revision 1 on the routed base: the scheduler's issue mask and its gate at each request input of the pick.
module ilf_rev1_patch (
  input  logic        clk,
  input  logic [9:0]  request_next,
  input  logic [9:0]  issued_next,
  input  logic [9:0]  tag_next,
  input  logic        oldest_tag_next,
  input  logic [79:0] contributors_n,     // complements, from the scan flops' QN
  input  logic [31:0] free_credit_n,
  input  logic [9:0]  request_n,
  output logic [9:0]  offered_n
);

  logic [9:0][7:0] contributors;
  logic [7:0][3:0] free_credit;
  logic [7:0]      link_low;
  logic [9:0]      slot_low_next;
  logic [1:0][9:0] low_idle_next;      // low, not issued and of picture 0 or 1
  logic [1:0]      low_ready_next;     // a low eligible slot of each picture
  logic [1:0][9:0] blocked_next;       // kept out by a low eligible slot of picture 0 or 1
  logic [9:0]      mask_next;
  logic [9:0]      mask;

  assign contributors = ~contributors_n;
  assign free_credit = ~free_credit_n;

  // The mask formula is factored so that the late next-state requests pass only an OR tree over
  // the slots and one gate. A low eligible slot of a picture keeps out the slots of that picture
  // that are not low, and every slot of the other picture when it is the oldest.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      link_low[k] = free_credit[k] <= 4'd2;
    end
    for (int s = 0; s < 10; s++) begin
      slot_low_next[s] = |(contributors[s] & link_low);
      low_idle_next[0][s] = slot_low_next[s] & ~issued_next[s] & ~tag_next[s];
      low_idle_next[1][s] = slot_low_next[s] & ~issued_next[s] & tag_next[s];
      blocked_next[0][s] = (~slot_low_next[s] & ~tag_next[s]) | (tag_next[s] & ~oldest_tag_next);
      blocked_next[1][s] = (~slot_low_next[s] & tag_next[s]) | (~tag_next[s] & oldest_tag_next);
    end
    low_ready_next[0] = |(request_next & low_idle_next[0]);
    low_ready_next[1] = |(request_next & low_idle_next[1]);
    for (int s = 0; s < 10; s++) begin
      mask_next[s] = ~((low_ready_next[0] & blocked_next[0][s]) | (low_ready_next[1] & blocked_next[1][s]));
    end
  end

  always_ff @(posedge clk) begin
    mask <= mask_next;
  end

  assign offered_n = request_n | ~mask;

endmodule

// Key-store lock cones
module keylock_cones (
  input  logic [9:0] aw_word,
  input  logic [9:0] ar_word,
  input  logic [3:0] w_strb,
  input  logic [1:0] w_data,
  input  logic       aw_held,
  input  logic       w_held,
  input  logic       bvalid,
  input  logic       ar_held,
  input  logic       rvalid,
  input  logic       key_lock,
  input  logic       key_refused,
  input  logic [1:0] rdata_next,
  output logic       strobe_checked,
  output logic       key_lock_next,
  output logic       key_refused_next,
  output logic [1:0] rdata_status
);

  localparam logic [9:0] REG_STATUS  = 10'h001;
  localparam logic [9:0] REG_KEY_CMD = 10'h007;

  logic key_cmd;
  logic key_cmd_write;
  logic key_refuse;
  logic status_read;

  // Decode the held write and read
  assign key_cmd       = aw_word == REG_KEY_CMD;
  assign key_cmd_write = aw_held & w_held & ~bvalid & key_cmd & (&w_strb);
  assign key_refuse    = key_lock & w_data[0] & key_cmd;
  assign status_read   = ar_held & ~rvalid & (ar_word == REG_STATUS);

  // A refused install fails the strobe check, which answers SLVERR
  assign strobe_checked = w_strb[0] & ~key_refuse;

  // Lock and refusal flags
  assign key_lock_next    = key_lock | (key_cmd_write & w_data[1] & ~w_data[0]);
  assign key_refused_next = key_refused | (key_cmd_write & w_data[0] & key_lock);

  // Merge the flags into a STATUS answer
  assign rdata_status = rdata_next | ({key_refused, key_lock} & {2{status_read}});

endmodule

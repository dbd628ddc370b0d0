package icm_pkg;

  // request fields
  localparam int KEY_BITS = 24;
  localparam int KEY_EXT_BITS = 2;
  localparam int REQ_KEY_LSB = 0;
  localparam int REQ_KEY_EXT_LSB = 24;
  localparam int REQ_TIMEOUT_LSB = 32;
  localparam int REQ_TIMEOUT_BITS = 15;
  localparam int REQ_STATE_LSB = 48;

  // response fields
  localparam int RSP_STATUS_LSB = 26;
  localparam int RSP_INDEX_LSB = 32;
  localparam int RSP_SHARD_LSB = 42;
  localparam int RSP_STATE_LSB = 48;
  localparam int RSP_EVENTS_LSB = 56;

  // request sources and response destinations
  localparam logic [1:0] SRC_INSERT = 2'd0;
  localparam logic [1:0] SRC_COMPLETE = 2'd1;
  localparam logic [1:0] SRC_EVENT = 2'd2;

  // response status
  localparam logic [2:0] ST_OK = 3'd0;
  localparam logic [2:0] ST_NOT_FOUND = 3'd1;
  localparam logic [2:0] ST_DUPLICATE = 3'd2;
  localparam logic [2:0] ST_TABLE_FULL = 3'd3;
  localparam logic [2:0] ST_BAD_REQUEST = 3'd4;
  localparam logic [2:0] ST_EXPIRED = 3'd5;

  // table geometry
  localparam int CONTEXTS = 1024;
  localparam int INDEX_BITS = 10;
  localparam int BUCKETS = 256;
  localparam int BUCKET_BITS = 8;
  localparam int SLOTS = 3;
  localparam int SLOT_BITS = 40;

  // slot layout: {valid, key[23:0], index[9:0], check[2:0], reserved[1:0]}
  localparam int SLOT_VALID = 39;
  localparam int SLOT_KEY_LSB = 15;
  localparam int SLOT_INDEX_LSB = 5;
  localparam int SLOT_CHECK_LSB = 2;
  localparam int SLOT_RESERVED_LSB = 0;

  // hash masks: each output bit is the parity of the key bits under its mask
  localparam logic [23:0] H0_MASK [10] = '{
    24'hab52ac, 24'haa93b1, 24'h9bd0ac, 24'he09177, 24'h0ad5d3,
    24'he8436d, 24'h4f1a2d, 24'h8849f7, 24'h7f4a88, 24'h766b82
  };
  localparam logic [23:0] H1_MASK [8] = '{
    24'hd9c0ae, 24'hc4356e, 24'h7cec11, 24'h24e4dd,
    24'h1f44da, 24'h49927d, 24'h45f607, 24'hec388e
  };

  function automatic logic [9:0] hash0(input logic [23:0] key);
    logic [9:0] h;
    for (int i = 0; i < 10; i++) begin
      h[i] = ^(key & H0_MASK[i]);
    end
    return h;
  endfunction

  function automatic logic [7:0] hash1(input logic [23:0] key);
    logic [7:0] h;
    for (int i = 0; i < 8; i++) begin
      h[i] = ^(key & H1_MASK[i]);
    end
    return h;
  endfunction

  // check bit g is the even parity of the 37 covered bits whose position in
  // {valid, key, index, reserved} is g modulo 3, so an all-zero slot passes
  function automatic logic [2:0] slot_check(input logic valid, input logic [23:0] key,
                                            input logic [9:0] index, input logic [1:0] reserved);
    logic [36:0] covered;
    logic [2:0] c;
    covered = {valid, key, index, reserved};
    c = '0;
    for (int i = 0; i < 37; i++) begin
      c[i % 3] = c[i % 3] ^ covered[i];
    end
    return c;
  endfunction

  function automatic logic [39:0] slot_pack(input logic valid, input logic [23:0] key,
                                            input logic [9:0] index, input logic [1:0] reserved);
    return {valid, key, index, slot_check(valid, key, index, reserved), reserved};
  endfunction

  function automatic logic slot_check_ok(input logic [39:0] slot);
    return slot_check(slot[39], slot[38:15], slot[14:5], slot[1:0]) == slot[4:2];
  endfunction

endpackage

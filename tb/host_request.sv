`timescale 1ns/1ps
// One host request from its handshake to its execution at a controller
package host_request_pkg;
  import bench_pkg::*;

  class host_request;
    int        seq;
    int        generation;
    bit [15:0] tag;
    bit [1:0]  opcode;
    bit [45:0] address;
    bit [45:0] logical;
    line_t     data;
    line_t     expected;
    bit        expect_any;
    int        disturb;
    realtime   taken_ns;
    bit [39:0] partners [$];
    bit        must_partner;
    bit        must_own;
    bit        measure_path;
    bit        not_held;
    bit        offered;
    int        offer_tier;
    realtime   offered_ns;
    bit        accepted;
    int        serial;

    function new(bit [1:0] opcode = 0, bit [45:0] logical = 0, line_t data = 0);
      this.opcode = opcode;
      this.logical = logical;
      this.data = data;
      seq = 0;
      generation = 0;
      tag = 0;
      address = 0;
      expected = 0;
      expect_any = 0;
      disturb = 0;
      taken_ns = 0.0;
      must_partner = 0;
      must_own = 0;
      measure_path = 0;
      not_held = 0;
      offered = 0;
      offer_tier = 0;
      offered_ns = 0.0;
      accepted = 0;
      serial = 0;
    endfunction
  endclass

endpackage

`timescale 1ns/1ps
// Host-side state shared by the test sequence and the port drivers
package bench_state_pkg;
  import bench_pkg::*;
  import host_request_pkg::*;

  // one event per clock, after the edge has been sampled
  event core_tick;
  event ft_tick;
  event st_tick;
  event scan_fall;
  realtime scan_fall_ns;

  // reset pins, 1 while asserted
  event reset_change;
  bit core_reset_pin;
  bit ft_reset_pin;
  bit st_reset_pin;

  // scan control: functional clocks stopped, then scan_mode and scan_en follow their pins at scan_change
  bit   clocks_stopped;
  bit   scan_mode_pin;
  bit   scan_enable_pin;
  event scan_change;

  // host requests waiting to be offered
  host_request host_queue [$];
  host_request priority_item;
  bit          drop_offer;
  bit          offering;
  int          items_queued;
  int          last_taken_serial;
  host_request last_request;

  // traffic made up when the queue is empty
  int traffic_pct;
  int write_pct;
  int focus_pct;
  int valid_gap_pct;
  int front_pct;
  int live_pct;
  bit [45:0] hot_lines [$];

  // working set of pages
  bit [39:0] fast_pages [$];
  bit [39:0] slow_pages [$];
  bit [39:0] far_pages [$];
  bit [39:0] work_pages [$];

  // remap port behaviour
  int remap_ready_pct;
  int remap_stall_permille;
  int remap_stall_min;
  int remap_stall_max;
  bit remap_force_low;

  // outputs as sampled at the last core edge
  bit host_ready_seen;
  bit remap_valid_seen;

  // outputs as they stand now, between edges
  bit host_ready_now;
  bit remap_valid_now;

  // Read pointers of the fast and slow command FIFOs. pme_tb never sets them, because only a top
  // around it may reach into the design or its netlist (pme_tier_reset_tb), and that top also sets
  // pointers_tapped.
  bit         pointers_tapped;
  logic [4:0] read_binary_now [2];
  logic [4:0] read_gray_now   [2];

  // step check of the tier reset top, on the RTL only
  bit      step_check;
  int      step_faults [string];

  function automatic void host_defaults();
    clocks_stopped = 0;
    scan_mode_pin = 0;
    scan_enable_pin = 0;
    core_reset_pin = 1;
    ft_reset_pin = 1;
    st_reset_pin = 1;
    priority_item = null;
    drop_offer = 0;
    offering = 0;
    items_queued = 0;
    last_taken_serial = 0;
    last_request = null;
    traffic_pct = 0;
    write_pct = 50;
    focus_pct = 50;
    valid_gap_pct = 0;
    front_pct = 0;
    live_pct = 0;
    remap_ready_pct = 100;
    remap_stall_permille = 0;
    remap_stall_min = 1;
    remap_stall_max = 1;
    remap_force_low = 0;
    host_ready_seen = 0;
    remap_valid_seen = 0;
  endfunction

endpackage

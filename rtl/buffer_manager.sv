module buffer_manager
  import ttes_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // host to block
  input  logic [31:0]                host_in_tdata,
  input  logic [3:0]                 host_in_tkeep,
  input  logic                       host_in_tlast,
  input  logic                       host_in_tvalid,
  output logic                       host_in_tready,
  input  logic [15:0]                host_in_tuser,

  // block to host
  output logic [31:0]                host_out_tdata,
  output logic [3:0]                 host_out_tkeep,
  output logic                       host_out_tlast,
  output logic                       host_out_tvalid,
  input  logic                       host_out_tready,
  output logic [31:0]                host_out_tuser,

  // transmit buffer writes
  output logic                       tt_write_en,
  output logic [8:0]                 tt_write_addr,
  output logic [31:0]                tt_write_data,
  output logic                       rc_write_en,
  output logic [8:0]                 rc_write_addr,
  output logic [31:0]                rc_write_data,

  // rate-constrained queue to the dispatcher
  output logic                       rc_frame_valid,
  output logic [7:0]                 rc_frame_link,
  output logic [10:0]                rc_frame_bytes,
  output logic [8:0]                 rc_frame_start,
  input  logic                       rc_frame_pop,
  input  logic                       rc_frame_drop,
  input  logic                       rc_frame_done,
  output logic [9:0]                 rc_free_words,

  // receive staging reads, channels A, B, C
  output logic [2:0]                 staging_read_en,
  output logic [2:0][8:0]            staging_read_addr,
  input  logic [2:0][31:0]           staging_read_data,
  output logic [2:0][9:0]            staging_read_ptr,
  output logic [2:0]                 descriptor_ready,

  // frame descriptors, channels A, B, C
  input  logic [2:0]                 descriptor_valid,
  input  logic [2:0][8:0]            descriptor_start,
  input  logic [2:0][8:0]            descriptor_words,
  input  logic [2:0][10:0]           descriptor_bytes,
  input  logic [2:0]                 descriptor_keep,
  input  logic [2:0]                 descriptor_late,
  input  logic [2:0]                 descriptor_rc,
  input  logic [2:0][LINK_BITS-1:0]  descriptor_link,
  input  logic [2:0][47:0]           descriptor_timestamp,

  output logic                       rc_length_error_event
);

  host_in_writer u_host_in (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .host_in_tdata         (host_in_tdata),
    .host_in_tkeep         (host_in_tkeep),
    .host_in_tlast         (host_in_tlast),
    .host_in_tvalid        (host_in_tvalid),
    .host_in_tready        (host_in_tready),
    .host_in_tuser         (host_in_tuser),
    .tt_write_en           (tt_write_en),
    .tt_write_addr         (tt_write_addr),
    .tt_write_data         (tt_write_data),
    .rc_write_en           (rc_write_en),
    .rc_write_addr         (rc_write_addr),
    .rc_write_data         (rc_write_data),
    .rc_frame_valid        (rc_frame_valid),
    .rc_frame_link         (rc_frame_link),
    .rc_frame_bytes        (rc_frame_bytes),
    .rc_frame_start        (rc_frame_start),
    .rc_frame_pop          (rc_frame_pop),
    .rc_frame_drop         (rc_frame_drop),
    .rc_frame_done         (rc_frame_done),
    .rc_free_words         (rc_free_words),
    .rc_length_error_event (rc_length_error_event)
  );

  host_out_reader u_host_out (
    .clk                  (clk),
    .rst_n                (rst_n),
    .host_out_tdata       (host_out_tdata),
    .host_out_tkeep       (host_out_tkeep),
    .host_out_tlast       (host_out_tlast),
    .host_out_tvalid      (host_out_tvalid),
    .host_out_tready      (host_out_tready),
    .host_out_tuser       (host_out_tuser),
    .staging_read_en      (staging_read_en),
    .staging_read_addr    (staging_read_addr),
    .staging_read_data    (staging_read_data),
    .staging_read_ptr     (staging_read_ptr),
    .descriptor_ready     (descriptor_ready),
    .descriptor_valid     (descriptor_valid),
    .descriptor_words     (descriptor_words),
    .descriptor_bytes     (descriptor_bytes),
    .descriptor_keep      (descriptor_keep),
    .descriptor_late      (descriptor_late),
    .descriptor_rc        (descriptor_rc),
    .descriptor_link      (descriptor_link),
    .descriptor_timestamp (descriptor_timestamp)
  );

endmodule

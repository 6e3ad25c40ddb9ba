package ttes_tb_pkg;

  typedef logic [7:0] bytes_t[$];

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0001;
  localparam logic [15:0] REG_CONTROL = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_EVENT = 16'h0004;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0005;
  localparam logic [15:0] REG_CT_MARKER = 16'h0006;
  localparam logic [15:0] REG_TIME_LO = 16'h0008;
  localparam logic [15:0] REG_TIME_HI = 16'h0009;
  localparam logic [15:0] REG_INCREMENT = 16'h000A;
  localparam logic [15:0] REG_SLEW_RATE = 16'h000B;
  localparam logic [15:0] REG_SCHED_START_LO = 16'h000C;
  localparam logic [15:0] REG_SCHED_START_HI = 16'h000D;
  localparam logic [15:0] REG_CLUSTER_CYCLE = 16'h000E;
  localparam logic [15:0] REG_WINDOW_COUNT = 16'h000F;
  localparam logic [15:0] REG_SLOT_COUNT = 16'h0010;
  localparam logic [15:0] REG_MAX_DELAY = 16'h0011;
  localparam logic [15:0] REG_EXPECTED_OFFSET = 16'h0012;
  localparam logic [15:0] REG_PRECISION = 16'h0013;
  localparam logic [15:0] REG_SYNC_CONFIG = 16'h0014;
  localparam logic [15:0] REG_THRESHOLDS = 16'h0015;
  localparam logic [15:0] REG_LISTEN_TIMEOUT = 16'h0016;
  localparam logic [15:0] REG_CA_OFFSET = 16'h0017;
  localparam logic [15:0] REG_MEMBERSHIP = 16'h0018;
  localparam logic [15:0] REG_ASYNC_MEMBERSHIP = 16'h0019;
  localparam logic [15:0] REG_LAST_CORRECTION = 16'h001A;
  localparam logic [15:0] REG_TX_RC_FREE = 16'h001C;
  localparam logic [15:0] REG_COUNTERS = 16'h0020;
  localparam logic [15:0] REG_TABLE_ADDR = 16'h0040;
  localparam logic [15:0] REG_TABLE_DATA_LO = 16'h0041;
  localparam logic [15:0] REG_TABLE_DATA_HI = 16'h0042;
  localparam logic [15:0] REG_TABLE_CMD = 16'h0043;

  localparam logic [31:0] BLOCK_ID = 32'h5454_4553;

  // control bits
  localparam logic [31:0] RX_ENABLE = 32'h01;
  localparam logic [31:0] SCHEDULE_ENABLE = 32'h02;
  localparam logic [31:0] TX_ENABLE = 32'h04;
  localparam logic [31:0] SYNC_ENABLE = 32'h08;
  localparam logic [31:0] SYNC_MASTER = 32'h10;

  // event bits
  localparam logic [31:0] EVENT_CS_DUE = 32'h0001;
  localparam logic [31:0] EVENT_CA_DUE = 32'h0002;
  localparam logic [31:0] EVENT_SYNC_CLIQUE = 32'h0004;
  localparam logic [31:0] EVENT_ASYNC_CLIQUE = 32'h0008;
  localparam logic [31:0] EVENT_RELATIVE_CLIQUE = 32'h0010;
  localparam logic [31:0] EVENT_INTEGRATED = 32'h0020;
  localparam logic [31:0] EVENT_WINDOW_LATE_LOAD = 32'h0040;
  localparam logic [31:0] EVENT_TX_OVERRUN = 32'h0080;
  localparam logic [31:0] EVENT_RC_LENGTH_ERROR = 32'h1000;
  localparam logic [31:0] EVENT_ALL = 32'h17FF;

  // receive counters
  localparam int DELIVERED = 0;
  localparam int DUPLICATE = 1;
  localparam int CRC_ERROR = 2;
  localparam int FRAME_ERROR = 3;
  localparam int UNKNOWN = 4;
  localparam int OUT_OF_WINDOW = 5;
  localparam int OVERFLOW = 6;
  localparam int PCF = 7;
  localparam int IGNORED = 8;

  // tables
  localparam int TABLE_SCHEDULE = 0;
  localparam int TABLE_WINDOW = 1;
  localparam int TABLE_RC = 2;

  // delivery modes
  localparam int ONE_OF = 0;
  localparam int EACH = 1;
  localparam int AT_MOST_ONE = 2;

  localparam logic [15:0] ETHERTYPE_DATA = 16'h88D7;
  localparam logic [15:0] ETHERTYPE_PCF = 16'h891D;
  localparam logic [3:0] PCF_IN = 4'h2;
  localparam logic [3:0] PCF_CS = 4'h4;
  localparam logic [3:0] PCF_CA = 4'h8;

  localparam longint unsigned DEFAULT_INCREMENT = 64'h0008_B216;

  function automatic logic [31:0] crc32(bytes_t data, int count);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {24'h0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic void put_fcs(ref bytes_t data);
    logic [31:0] crc;
    int length;
    length = data.size();
    crc = crc32(data, length - 4);
    for (int i = 0; i < 4; i++)
      data[length - 4 + i] = crc[8 * i +: 8];
  endfunction

  function automatic void put_field(ref bytes_t data, input int first, input int count, input logic [63:0] value);
    for (int i = 0; i < count; i++)
      data[first + i] = value[8 * (count - 1 - i) +: 8];
  endfunction

  function automatic logic [63:0] get_field(bytes_t data, int first, int count);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < count; i++)
      value = {value[55:0], data[first + i]};
    return value;
  endfunction

  function automatic int words_of(int length);
    return (length + 3) / 4;
  endfunction

  function automatic logic [3:0] last_enables(int length);
    case (length % 4)
      1: return 4'b0001;
      2: return 4'b0011;
      3: return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [31:0] word_of(bytes_t data, int index);
    logic [31:0] word;
    word = '0;
    for (int lane = 0; lane < 4; lane++)
      if (4 * index + lane < data.size())
        word[8 * lane +: 8] = data[4 * index + lane];
    return word;
  endfunction

  function automatic int line_time(int length);
    return (length + 20) * 8;
  endfunction

  // one copy of a frame on one channel
  class Copy;
    int channel;
    int start;
    int finish;
    longint ts;
    bit ts_known;
    bit seen;
  endclass

  // a frame expected on host_out, from one of its copies or from each
  class Delivery;
    int tag;
    bytes_t data;
    bit rate_constrained;
    bit late;
    int link;
    int mode;
    Copy copies[$];
    int delivered;
    longint seen_ts;
    int seen_channel;
    bit intact = 1;
    int missing_outcome = DUPLICATE;
    int want_channel = -1;
    string name;
  endclass

  // a frame driven on a receive port
  class RxItem;
    int start;
    int channel;
    bytes_t data;
    int error_word;
    bit open_end;
    Copy copy;
  endclass

  // a frame offered on host_in, beat by beat
  class HostFrame;
    logic [31:0] data[$];
    logic [3:0] keep[$];
    logic [15:0] user[$];
    bit last[$];
    bytes_t bytes;
    bit rate_constrained;
    int address;
    int link;
  endclass

  // a time-triggered frame expected on the transmit ports
  class Launch;
    longint slot_time;
    int match_cycle;
    int address;
    int length;
    bit pcf;
    bit skip;
    bit taken;
    bytes_t data;
  endclass

  // a rate-constrained frame expected on the transmit ports
  class RcFrame;
    bytes_t data;
    int link;
    int queued_cycle;
    int dropped_cycle;
  endclass

endpackage

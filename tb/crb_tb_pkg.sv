// Testbench constants and loop arithmetic

`timescale 1ns/1ps

package crb_tb_pkg;

  // global page
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h001;
  localparam logic [11:0] ADDR_STATUS       = 12'h002;
  localparam logic [11:0] ADDR_MBIST_CTRL   = 12'h003;
  localparam logic [11:0] ADDR_MBIST_FAIL   = 12'h004;
  localparam logic [11:0] ADDR_MBIST_CYCLES = 12'h005;
  localparam logic [11:0] ADDR_LOCK_COUNT0  = 12'h006;
  localparam logic [11:0] ADDR_LOCK_COUNT1  = 12'h007;
  localparam logic [11:0] ADDR_SCRATCH      = 12'h008;

  // Doppler-aid page
  localparam logic [11:0] ADDR_AID_MAP      = 12'h100;
  localparam logic [11:0] ADDR_AID_FREQ     = 12'h120;

  // slice page offsets
  localparam int SLOT_ENABLE    = 'h00;
  localparam int SLOT_QPSK      = 'h01;
  localparam int LOOP_GAIN      = 'h02;
  localparam int LOCK_THRESH    = 'h03;
  localparam int LOCK_COUNT     = 'h04;
  localparam int SEARCH_SWEEP   = 'h05;
  localparam int SEARCH_CTRL    = 'h06;
  localparam int SEARCH_THRESH  = 'h07;
  localparam int SEARCH_TIMEOUT = 'h08;
  localparam int SEARCH_WINDOW  = 'h09;
  localparam int LOCK_STATUS    = 'h0A;
  localparam int SEARCH_STATUS  = 'h0B;
  localparam int SLICE_REGS     = 12;

  localparam logic [31:0] LOOP_GAIN_RESET   = 32'h0003_0601;
  localparam logic [31:0] LOCK_THRESH_RESET = 32'h0100_0200;
  localparam logic [31:0] LOCK_COUNT_RESET  = 32'h0000_4010;
  localparam logic [31:0] TIMEOUT_RESET     = 32'h0000_1000;

  localparam int LANE_LATENCY = 11;
  localparam int INIT_CYCLES  = 48;

  function automatic logic [11:0] slice_addr(int slice, int offset);
    return 12'(((8 + slice) << 8) | offset);
  endfunction

  // Reset value and writable bits of a slice register; RO registers have no writable bits
  function automatic logic [31:0] slice_reset(int offset);
    case (offset)
      LOOP_GAIN:      return LOOP_GAIN_RESET;
      LOCK_THRESH:    return LOCK_THRESH_RESET;
      LOCK_COUNT:     return LOCK_COUNT_RESET;
      SEARCH_TIMEOUT: return TIMEOUT_RESET;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] slice_mask(int offset);
    case (offset)
      SLOT_ENABLE, SLOT_QPSK, LOCK_THRESH, SEARCH_SWEEP, SEARCH_THRESH: return 32'hFFFF_FFFF;
      LOOP_GAIN:      return 32'h000F_1F1F;
      LOCK_COUNT:     return 32'h0000_FFFF;
      SEARCH_CTRL:    return 32'h8000_3F3F;
      SEARCH_TIMEOUT: return 32'h0000_FFFF;
      SEARCH_WINDOW:  return 32'h0000_FFFF;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic string slice_reg_name(int offset);
    case (offset)
      SLOT_ENABLE:    return "SLOT_ENABLE";
      SLOT_QPSK:      return "SLOT_QPSK";
      LOOP_GAIN:      return "LOOP_GAIN";
      LOCK_THRESH:    return "LOCK_THRESH";
      LOCK_COUNT:     return "LOCK_COUNT";
      SEARCH_SWEEP:   return "SEARCH_SWEEP";
      SEARCH_CTRL:    return "SEARCH_CTRL";
      SEARCH_THRESH:  return "SEARCH_THRESH";
      SEARCH_TIMEOUT: return "SEARCH_TIMEOUT";
      SEARCH_WINDOW:  return "SEARCH_WINDOW";
      LOCK_STATUS:    return "LOCK_STATUS";
      SEARCH_STATUS:  return "SEARCH_STATUS";
      default:        return "reserved";
    endcase
  endfunction

  // Frequencies in register units of 2^-16 cycle per symbol
  function automatic logic [15:0] freq16(real cycles_per_symbol);
    int units;
    units = $rtoi($floor(cycles_per_symbol * 65536.0 + 0.5));
    return 16'(units);
  endfunction

  function automatic real freq16_cycles(logic [15:0] units);
    return $itor($signed(units)) / 65536.0;
  endfunction

  function automatic real wrap_cycle(real value);
    return value - $floor(value + 0.5);
  endfunction

  // Quarter-wave table, sampled at the centre of each of 1024 phase bins
  function automatic int sine_entry(int index);
    real pi;
    pi = 3.14159265358979323846;
    return $rtoi($floor(1023.0 * $sin(pi * (2.0 * index + 1.0) / 1024.0) + 0.5));
  endfunction

  function automatic int sat12(int value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  function automatic int sgn(int value);
    return (value >= 0) ? 1 : -1;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int sext(int value, int bits);
    int shift;
    shift = 32 - bits;
    return (value <<< shift) >>> shift;
  endfunction

  // Loop context of one carrier, as the bench expects it
  typedef struct {
    int phase;
    int freq;
    int level;
    int count;
    bit locked;
  } context_t;

  // Per-slice loop settings
  typedef struct {
    logic [31:0] enable;
    logic [31:0] qpsk;
    int kp;
    int ki;
    int kl;
    int lock_thresh;
    int loss_thresh;
    int lock_count;
  } loop_config_t;

  function automatic loop_config_t loop_config_reset();
    loop_config_t settings;
    settings.enable      = '0;
    settings.qpsk        = '0;
    settings.kp          = LOOP_GAIN_RESET[4:0];
    settings.ki          = LOOP_GAIN_RESET[12:8];
    settings.kl          = LOOP_GAIN_RESET[19:16];
    settings.lock_thresh = sext(LOCK_THRESH_RESET[15:0], 16);
    settings.loss_thresh = sext(LOCK_THRESH_RESET[31:16], 16);
    settings.lock_count  = LOCK_COUNT_RESET[7:0];
    return settings;
  endfunction

  function automatic context_t context_clear();
    context_t ctx;
    ctx.phase  = 0;
    ctx.freq   = 0;
    ctx.level  = 0;
    ctx.count  = 0;
    ctx.locked = 1'b0;
    return ctx;
  endfunction

endpackage

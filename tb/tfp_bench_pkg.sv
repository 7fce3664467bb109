`timescale 1ns / 1ps
package tfp_bench_pkg;

    // REGISTERS
    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_ENABLE      = 12'h004;
    localparam logic [11:0] REG_CONTROL     = 12'h008;
    localparam logic [11:0] REG_APPLY       = 12'h00C;
    localparam logic [11:0] REG_STATUS      = 12'h010;
    localparam logic [11:0] REG_TRIGGERS    = 12'h014;
    localparam logic [11:0] REG_DROPS       = 12'h018;
    localparam logic [11:0] REG_STALE       = 12'h01C;
    localparam logic [11:0] REG_CORE_LOST   = 12'h020;
    localparam logic [11:0] REG_RO_LOST     = 12'h024;
    localparam logic [11:0] REG_TIME_LOW    = 12'h028;
    localparam logic [11:0] REG_TIME_HIGH   = 12'h02C;
    localparam logic [11:0] REG_ORIGIN_LOW  = 12'h030;
    localparam logic [11:0] REG_ORIGIN_HIGH = 12'h034;
    localparam logic [11:0] REG_LOAD_ADDR   = 12'h040;
    localparam logic [11:0] REG_LOAD_DATA0  = 12'h044;
    localparam logic [11:0] REG_LOAD_DATA1  = 12'h048;
    localparam logic [11:0] REG_LOAD_WRITE  = 12'h04C;
    localparam logic [11:0] REG_LOAD_READ   = 12'h050;

    localparam int FIELD_BASELINE    = 'h00;
    localparam int FIELD_THRESHOLD   = 'h04;
    localparam int FIELD_REARM       = 'h08;
    localparam int FIELD_GAIN        = 'h0C;
    localparam int FIELD_OFFSET      = 'h10;
    localparam int FIELD_TIME_OFFSET = 'h14;
    localparam int FIELD_WALK        = 'h18;

    localparam logic [31:0] BLOCK_ID = 32'h5446_0001;

    function automatic logic [11:0] channel_register(int channel, int field);
        return 12'(12'h100 + 32 * channel + field);
    endfunction

    // An address in the register file that can be written and read back
    function automatic bit is_read_write(logic [11:0] address);
        int field;
        if (address inside {REG_ENABLE, REG_CONTROL, REG_LOAD_ADDR, REG_LOAD_DATA0, REG_LOAD_DATA1})
            return 1;
        if (address < 12'h100 || address >= 12'h300)
            return 0;
        field = int'(address - 12'h100) % 32;
        return field <= FIELD_WALK && field % 4 == 0;
    endfunction

    // Registers answered in the APB domain, in the first access cycle
    function automatic bit is_apb_domain(logic [11:0] address);
        return is_read_write(address) || address == REG_ID || address == REG_RO_LOST;
    endfunction

    function automatic logic [31:0] register_mask(logic [11:0] address);
        int field;
        case (address)
            REG_ENABLE:                    return 32'h0000_FFFF;
            REG_CONTROL:                   return 32'h0000_010F;
            REG_LOAD_ADDR:                 return 32'h0007_11FF;
            REG_LOAD_DATA0, REG_LOAD_DATA1: return 32'hFFFF_FFFF;
            default: begin
                field = int'(address - 12'h100) % 32;
                case (field)
                    FIELD_BASELINE, FIELD_THRESHOLD: return 32'h0000_0FFF;
                    FIELD_REARM:                     return 32'h0000_00FF;
                    default:                         return 32'h0000_FFFF;
                endcase
            end
        endcase
    endfunction

    function automatic logic [31:0] register_default(logic [11:0] address);
        int field;
        case (address)
            REG_CONTROL: return 32'h8;
            REG_ENABLE, REG_LOAD_ADDR, REG_LOAD_DATA0, REG_LOAD_DATA1: return 32'h0;
            default: begin
                field = int'(address - 12'h100) % 32;
                case (field)
                    FIELD_THRESHOLD: return 32'hFFF;
                    FIELD_REARM:     return 32'h4;
                    FIELD_GAIN:      return 32'h1000;
                    default:         return 32'h0;
                endcase
            end
        endcase
    endfunction

    // SCRIPT OPCODES
    localparam int OP_WAIT         = 'h01;
    localparam int OP_WRITE        = 'h02;
    localparam int OP_READ         = 'h03;
    localparam int OP_APPLY        = 'h04;
    localparam int OP_LOAD_ALL     = 'h05;
    localparam int OP_REGCHECK     = 'h06;
    localparam int OP_SYNC         = 'h07;
    localparam int OP_RESET        = 'h08;
    localparam int OP_READY        = 'h09;
    localparam int OP_EPOCH        = 'h0A;
    localparam int OP_DRAIN        = 'h0B;
    localparam int OP_END          = 'h0C;
    localparam int OP_LOAD_WRITE   = 'h0D;
    localparam int OP_LOAD_READ    = 'h0E;
    localparam int OP_MEASURE      = 'h0F;
    localparam int OP_RESET_DURING = 'h10;
    localparam int OP_WAIT_IDLE    = 'h11;
    localparam int OP_FIFO_FILL    = 'h12;
    localparam int OP_WATCHDOG     = 'h13;
    localparam int OP_ADC          = 'h16;
    localparam int OP_ADC_DELAY    = 'h17;
    localparam int OP_TIMECHECK    = 'h18;
    localparam int OP_LOAD_CUT     = 'h19;

    localparam int RESET_CORE = 1;
    localparam int RESET_APB  = 2;
    localparam int RESET_RO   = 4;

    localparam int RESET_PROBE        = 'h10;
    localparam int RESET_FIRST_ACCESS = 'h20;
    localparam int RESET_FIFO_EXACT   = 'h40;

    localparam int EPOCH_ABSOLUTE = 'h01;
    localparam int EPOCH_LOSSES   = 'h02;
    localparam int EPOCH_STRICT   = 'h04;

    localparam int DRAIN_DROPS      = 'h02;
    localparam int DRAIN_STALE      = 'h04;
    localparam int DRAIN_CORE_LOST  = 'h08;
    localparam int DRAIN_CHECKPOINT = 'h100;

    localparam int READY_HIGH   = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW    = 2;

    // REFERENCE ARITHMETIC

    function automatic int adc_noise(int channel, int rel, int unsigned seed, int amplitude);
        logic [31:0] h;
        h = 32'(rel) * 32'h9E37_79B1 + 32'(channel) * 32'h85EB_CA77 + 32'(seed);
        h = h ^ (h >> 15);
        h = h * 32'h2C1B_3C6D;
        h = h ^ (h >> 12);
        h = h * 32'h297A_2D39;
        h = h ^ (h >> 15);
        return int'((h >> 8) % 32'(2 * amplitude + 1)) - amplitude;
    endfunction

    // Energy and fine time of one event, {energy[15:0], fine[11:0]}
    function automatic logic [27:0] correct(int amplitude, logic [15:0] fitted_time, int reciprocal,
                                            logic [15:0] gain, logic [15:0] offset,
                                            logic [15:0] time_offset, logic [15:0] walk);
        longint energy;
        longint time_value;
        longint fine;
        energy = ((longint'(amplitude) * longint'(gain)) >>> 14) + longint'($signed(offset));
        if (energy < 0)
            energy = 0;
        if (energy > 65535)
            energy = 65535;
        time_value = longint'($signed(fitted_time)) + longint'($signed(time_offset))
                   - ((longint'(walk) * longint'(reciprocal)) >>> 16);
        fine = time_value >>> 4;
        if (fine > 2047)
            fine = 2047;
        if (fine < -2048)
            fine = -2048;
        return {16'(energy), 12'(fine)};
    endfunction

endpackage

// Sine and cosine table

module trig_table (
    input  wire [7:0] angle,
    output wire [7:0] cosine,
    output wire [7:0] sine
);

    // Quarter wave of round(127 sin(2 pi i / 256)), with entry 64 as the default item
    function [6:0] quarter_sine;
        input [6:0] index;
        begin
            case (index)
            7'd0: quarter_sine = 7'd0;
            7'd1: quarter_sine = 7'd3;
            7'd2: quarter_sine = 7'd6;
            7'd3: quarter_sine = 7'd9;
            7'd4: quarter_sine = 7'd12;
            7'd5: quarter_sine = 7'd16;
            7'd6: quarter_sine = 7'd19;
            7'd7: quarter_sine = 7'd22;
            7'd8: quarter_sine = 7'd25;
            7'd9: quarter_sine = 7'd28;
            7'd10: quarter_sine = 7'd31;
            7'd11: quarter_sine = 7'd34;
            7'd12: quarter_sine = 7'd37;
            7'd13: quarter_sine = 7'd40;
            7'd14: quarter_sine = 7'd43;
            7'd15: quarter_sine = 7'd46;
            7'd16: quarter_sine = 7'd49;
            7'd17: quarter_sine = 7'd51;
            7'd18: quarter_sine = 7'd54;
            7'd19: quarter_sine = 7'd57;
            7'd20: quarter_sine = 7'd60;
            7'd21: quarter_sine = 7'd63;
            7'd22: quarter_sine = 7'd65;
            7'd23: quarter_sine = 7'd68;
            7'd24: quarter_sine = 7'd71;
            7'd25: quarter_sine = 7'd73;
            7'd26: quarter_sine = 7'd76;
            7'd27: quarter_sine = 7'd78;
            7'd28: quarter_sine = 7'd81;
            7'd29: quarter_sine = 7'd83;
            7'd30: quarter_sine = 7'd85;
            7'd31: quarter_sine = 7'd88;
            7'd32: quarter_sine = 7'd90;
            7'd33: quarter_sine = 7'd92;
            7'd34: quarter_sine = 7'd94;
            7'd35: quarter_sine = 7'd96;
            7'd36: quarter_sine = 7'd98;
            7'd37: quarter_sine = 7'd100;
            7'd38: quarter_sine = 7'd102;
            7'd39: quarter_sine = 7'd104;
            7'd40: quarter_sine = 7'd106;
            7'd41: quarter_sine = 7'd107;
            7'd42: quarter_sine = 7'd109;
            7'd43: quarter_sine = 7'd111;
            7'd44: quarter_sine = 7'd112;
            7'd45: quarter_sine = 7'd113;
            7'd46: quarter_sine = 7'd115;
            7'd47: quarter_sine = 7'd116;
            7'd48: quarter_sine = 7'd117;
            7'd49: quarter_sine = 7'd118;
            7'd50: quarter_sine = 7'd120;
            7'd51: quarter_sine = 7'd121;
            7'd52: quarter_sine = 7'd122;
            7'd53: quarter_sine = 7'd122;
            7'd54: quarter_sine = 7'd123;
            7'd55: quarter_sine = 7'd124;
            7'd56: quarter_sine = 7'd125;
            7'd57: quarter_sine = 7'd125;
            7'd58: quarter_sine = 7'd126;
            7'd59: quarter_sine = 7'd126;
            7'd60: quarter_sine = 7'd126;
            7'd61: quarter_sine = 7'd127;
            7'd62: quarter_sine = 7'd127;
            7'd63: quarter_sine = 7'd127;
            default: quarter_sine = 7'd127;
            endcase
        end
    endfunction

    wire [1:0] sine_quadrant;
    wire [1:0] cosine_quadrant;
    wire [6:0] sine_index;
    wire [6:0] cosine_index;
    wire [6:0] sine_magnitude;
    wire [6:0] cosine_magnitude;

    // Shift the cosine a quarter turn
    assign sine_quadrant = angle[7:6];
    assign cosine_quadrant = angle[7:6] + 2'd1;

    // Mirror odd quadrants
    assign sine_index = sine_quadrant[0] ? 7'd64 - {1'b0, angle[5:0]} : {1'b0, angle[5:0]};
    assign cosine_index = cosine_quadrant[0] ? 7'd64 - {1'b0, angle[5:0]} : {1'b0, angle[5:0]};

    // Look up magnitudes
    assign sine_magnitude = quarter_sine(sine_index);
    assign cosine_magnitude = quarter_sine(cosine_index);

    // Negate the lower half turn
    assign sine = sine_quadrant[1] ? 8'd0 - {1'b0, sine_magnitude} : {1'b0, sine_magnitude};
    assign cosine = cosine_quadrant[1] ? 8'd0 - {1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};

endmodule

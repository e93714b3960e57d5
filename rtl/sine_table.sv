// ===========================================================================
// sine_table.sv : quarter-wave sine table, 65 entries
// ===========================================================================

module sine_table (
  input  logic [6:0]  index,
  output logic [10:0] value
);

  // round(2047 sin(2 pi i / 256)), i = 0 to 64
  always_comb begin
    if (index[6]) begin
      value = 11'd2047;
    end else begin
      case (index[5:0])
        6'd0  : value = 11'd0;
        6'd1  : value = 11'd50;
        6'd2  : value = 11'd100;
        6'd3  : value = 11'd151;
        6'd4  : value = 11'd201;
        6'd5  : value = 11'd251;
        6'd6  : value = 11'd300;
        6'd7  : value = 11'd350;
        6'd8  : value = 11'd399;
        6'd9  : value = 11'd449;
        6'd10 : value = 11'd497;
        6'd11 : value = 11'd546;
        6'd12 : value = 11'd594;
        6'd13 : value = 11'd642;
        6'd14 : value = 11'd690;
        6'd15 : value = 11'd737;
        6'd16 : value = 11'd783;
        6'd17 : value = 11'd830;
        6'd18 : value = 11'd875;
        6'd19 : value = 11'd920;
        6'd20 : value = 11'd965;
        6'd21 : value = 11'd1009;
        6'd22 : value = 11'd1052;
        6'd23 : value = 11'd1095;
        6'd24 : value = 11'd1137;
        6'd25 : value = 11'd1179;
        6'd26 : value = 11'd1219;
        6'd27 : value = 11'd1259;
        6'd28 : value = 11'd1299;
        6'd29 : value = 11'd1337;
        6'd30 : value = 11'd1375;
        6'd31 : value = 11'd1411;
        6'd32 : value = 11'd1447;
        6'd33 : value = 11'd1483;
        6'd34 : value = 11'd1517;
        6'd35 : value = 11'd1550;
        6'd36 : value = 11'd1582;
        6'd37 : value = 11'd1614;
        6'd38 : value = 11'd1644;
        6'd39 : value = 11'd1674;
        6'd40 : value = 11'd1702;
        6'd41 : value = 11'd1729;
        6'd42 : value = 11'd1756;
        6'd43 : value = 11'd1781;
        6'd44 : value = 11'd1805;
        6'd45 : value = 11'd1828;
        6'd46 : value = 11'd1850;
        6'd47 : value = 11'd1871;
        6'd48 : value = 11'd1891;
        6'd49 : value = 11'd1910;
        6'd50 : value = 11'd1927;
        6'd51 : value = 11'd1944;
        6'd52 : value = 11'd1959;
        6'd53 : value = 11'd1973;
        6'd54 : value = 11'd1986;
        6'd55 : value = 11'd1997;
        6'd56 : value = 11'd2008;
        6'd57 : value = 11'd2017;
        6'd58 : value = 11'd2025;
        6'd59 : value = 11'd2032;
        6'd60 : value = 11'd2037;
        6'd61 : value = 11'd2041;
        6'd62 : value = 11'd2045;
        6'd63 : value = 11'd2046;
      endcase
    end
  end

endmodule

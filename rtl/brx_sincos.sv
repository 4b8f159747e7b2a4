// Cosine and sine of a 10-bit phase from one quarter-wave table
module brx_sincos (
  input  logic [9:0]         phase,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  logic [1:0]  quadrant;
  logic [7:0]  address;
  logic [10:0] rising;
  logic [10:0] falling;

  assign quadrant = phase[9:8];
  assign address = phase[7:0];

  // Two reads of one table, since cos(theta) is the table read backwards.
  // Entries sit at the middle of each step, so the truncated phase is rounded.
  assign rising = quarter_sine(address);
  assign falling = quarter_sine(~address);

  // Quadrant fold
  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = signed'({1'b0, falling});
        sine = signed'({1'b0, rising});
      end
      2'd1: begin
        cosine = -signed'({1'b0, rising});
        sine = signed'({1'b0, falling});
      end
      2'd2: begin
        cosine = -signed'({1'b0, falling});
        sine = -signed'({1'b0, rising});
      end
      default: begin
        cosine = signed'({1'b0, rising});
        sine = -signed'({1'b0, falling});
      end
    endcase
  end

  // round(2047 sin((k + 0.5) pi / 512))
  function automatic logic [10:0] quarter_sine(input logic [7:0] k);
    logic [10:0] magnitude;
    case (k)
      8'd0: magnitude = 11'd6;
      8'd1: magnitude = 11'd19;
      8'd2: magnitude = 11'd31;
      8'd3: magnitude = 11'd44;
      8'd4: magnitude = 11'd57;
      8'd5: magnitude = 11'd69;
      8'd6: magnitude = 11'd82;
      8'd7: magnitude = 11'd94;
      8'd8: magnitude = 11'd107;
      8'd9: magnitude = 11'd119;
      8'd10: magnitude = 11'd132;
      8'd11: magnitude = 11'd144;
      8'd12: magnitude = 11'd157;
      8'd13: magnitude = 11'd169;
      8'd14: magnitude = 11'd182;
      8'd15: magnitude = 11'd194;
      8'd16: magnitude = 11'd207;
      8'd17: magnitude = 11'd219;
      8'd18: magnitude = 11'd232;
      8'd19: magnitude = 11'd244;
      8'd20: magnitude = 11'd257;
      8'd21: magnitude = 11'd269;
      8'd22: magnitude = 11'd282;
      8'd23: magnitude = 11'd294;
      8'd24: magnitude = 11'd307;
      8'd25: magnitude = 11'd319;
      8'd26: magnitude = 11'd331;
      8'd27: magnitude = 11'd344;
      8'd28: magnitude = 11'd356;
      8'd29: magnitude = 11'd369;
      8'd30: magnitude = 11'd381;
      8'd31: magnitude = 11'd393;
      8'd32: magnitude = 11'd406;
      8'd33: magnitude = 11'd418;
      8'd34: magnitude = 11'd430;
      8'd35: magnitude = 11'd442;
      8'd36: magnitude = 11'd455;
      8'd37: magnitude = 11'd467;
      8'd38: magnitude = 11'd479;
      8'd39: magnitude = 11'd491;
      8'd40: magnitude = 11'd503;
      8'd41: magnitude = 11'd516;
      8'd42: magnitude = 11'd528;
      8'd43: magnitude = 11'd540;
      8'd44: magnitude = 11'd552;
      8'd45: magnitude = 11'd564;
      8'd46: magnitude = 11'd576;
      8'd47: magnitude = 11'd588;
      8'd48: magnitude = 11'd600;
      8'd49: magnitude = 11'd612;
      8'd50: magnitude = 11'd624;
      8'd51: magnitude = 11'd636;
      8'd52: magnitude = 11'd648;
      8'd53: magnitude = 11'd660;
      8'd54: magnitude = 11'd672;
      8'd55: magnitude = 11'd684;
      8'd56: magnitude = 11'd696;
      8'd57: magnitude = 11'd707;
      8'd58: magnitude = 11'd719;
      8'd59: magnitude = 11'd731;
      8'd60: magnitude = 11'd743;
      8'd61: magnitude = 11'd754;
      8'd62: magnitude = 11'd766;
      8'd63: magnitude = 11'd778;
      8'd64: magnitude = 11'd789;
      8'd65: magnitude = 11'd801;
      8'd66: magnitude = 11'd812;
      8'd67: magnitude = 11'd824;
      8'd68: magnitude = 11'd835;
      8'd69: magnitude = 11'd847;
      8'd70: magnitude = 11'd858;
      8'd71: magnitude = 11'd870;
      8'd72: magnitude = 11'd881;
      8'd73: magnitude = 11'd892;
      8'd74: magnitude = 11'd903;
      8'd75: magnitude = 11'd915;
      8'd76: magnitude = 11'd926;
      8'd77: magnitude = 11'd937;
      8'd78: magnitude = 11'd948;
      8'd79: magnitude = 11'd959;
      8'd80: magnitude = 11'd970;
      8'd81: magnitude = 11'd982;
      8'd82: magnitude = 11'd993;
      8'd83: magnitude = 11'd1003;
      8'd84: magnitude = 11'd1014;
      8'd85: magnitude = 11'd1025;
      8'd86: magnitude = 11'd1036;
      8'd87: magnitude = 11'd1047;
      8'd88: magnitude = 11'd1058;
      8'd89: magnitude = 11'd1068;
      8'd90: magnitude = 11'd1079;
      8'd91: magnitude = 11'd1090;
      8'd92: magnitude = 11'd1100;
      8'd93: magnitude = 11'd1111;
      8'd94: magnitude = 11'd1122;
      8'd95: magnitude = 11'd1132;
      8'd96: magnitude = 11'd1142;
      8'd97: magnitude = 11'd1153;
      8'd98: magnitude = 11'd1163;
      8'd99: magnitude = 11'd1174;
      8'd100: magnitude = 11'd1184;
      8'd101: magnitude = 11'd1194;
      8'd102: magnitude = 11'd1204;
      8'd103: magnitude = 11'd1214;
      8'd104: magnitude = 11'd1224;
      8'd105: magnitude = 11'd1234;
      8'd106: magnitude = 11'd1244;
      8'd107: magnitude = 11'd1254;
      8'd108: magnitude = 11'd1264;
      8'd109: magnitude = 11'd1274;
      8'd110: magnitude = 11'd1284;
      8'd111: magnitude = 11'd1294;
      8'd112: magnitude = 11'd1303;
      8'd113: magnitude = 11'd1313;
      8'd114: magnitude = 11'd1323;
      8'd115: magnitude = 11'd1332;
      8'd116: magnitude = 11'd1342;
      8'd117: magnitude = 11'd1351;
      8'd118: magnitude = 11'd1361;
      8'd119: magnitude = 11'd1370;
      8'd120: magnitude = 11'd1379;
      8'd121: magnitude = 11'd1389;
      8'd122: magnitude = 11'd1398;
      8'd123: magnitude = 11'd1407;
      8'd124: magnitude = 11'd1416;
      8'd125: magnitude = 11'd1425;
      8'd126: magnitude = 11'd1434;
      8'd127: magnitude = 11'd1443;
      8'd128: magnitude = 11'd1452;
      8'd129: magnitude = 11'd1461;
      8'd130: magnitude = 11'd1469;
      8'd131: magnitude = 11'd1478;
      8'd132: magnitude = 11'd1487;
      8'd133: magnitude = 11'd1495;
      8'd134: magnitude = 11'd1504;
      8'd135: magnitude = 11'd1513;
      8'd136: magnitude = 11'd1521;
      8'd137: magnitude = 11'd1529;
      8'd138: magnitude = 11'd1538;
      8'd139: magnitude = 11'd1546;
      8'd140: magnitude = 11'd1554;
      8'd141: magnitude = 11'd1562;
      8'd142: magnitude = 11'd1570;
      8'd143: magnitude = 11'd1578;
      8'd144: magnitude = 11'd1586;
      8'd145: magnitude = 11'd1594;
      8'd146: magnitude = 11'd1602;
      8'd147: magnitude = 11'd1610;
      8'd148: magnitude = 11'd1618;
      8'd149: magnitude = 11'd1625;
      8'd150: magnitude = 11'd1633;
      8'd151: magnitude = 11'd1640;
      8'd152: magnitude = 11'd1648;
      8'd153: magnitude = 11'd1655;
      8'd154: magnitude = 11'd1663;
      8'd155: magnitude = 11'd1670;
      8'd156: magnitude = 11'd1677;
      8'd157: magnitude = 11'd1684;
      8'd158: magnitude = 11'd1691;
      8'd159: magnitude = 11'd1699;
      8'd160: magnitude = 11'd1705;
      8'd161: magnitude = 11'd1712;
      8'd162: magnitude = 11'd1719;
      8'd163: magnitude = 11'd1726;
      8'd164: magnitude = 11'd1733;
      8'd165: magnitude = 11'd1739;
      8'd166: magnitude = 11'd1746;
      8'd167: magnitude = 11'd1753;
      8'd168: magnitude = 11'd1759;
      8'd169: magnitude = 11'd1765;
      8'd170: magnitude = 11'd1772;
      8'd171: magnitude = 11'd1778;
      8'd172: magnitude = 11'd1784;
      8'd173: magnitude = 11'd1790;
      8'd174: magnitude = 11'd1796;
      8'd175: magnitude = 11'd1802;
      8'd176: magnitude = 11'd1808;
      8'd177: magnitude = 11'd1814;
      8'd178: magnitude = 11'd1820;
      8'd179: magnitude = 11'd1826;
      8'd180: magnitude = 11'd1831;
      8'd181: magnitude = 11'd1837;
      8'd182: magnitude = 11'd1842;
      8'd183: magnitude = 11'd1848;
      8'd184: magnitude = 11'd1853;
      8'd185: magnitude = 11'd1858;
      8'd186: magnitude = 11'd1864;
      8'd187: magnitude = 11'd1869;
      8'd188: magnitude = 11'd1874;
      8'd189: magnitude = 11'd1879;
      8'd190: magnitude = 11'd1884;
      8'd191: magnitude = 11'd1889;
      8'd192: magnitude = 11'd1894;
      8'd193: magnitude = 11'd1898;
      8'd194: magnitude = 11'd1903;
      8'd195: magnitude = 11'd1908;
      8'd196: magnitude = 11'd1912;
      8'd197: magnitude = 11'd1917;
      8'd198: magnitude = 11'd1921;
      8'd199: magnitude = 11'd1925;
      8'd200: magnitude = 11'd1929;
      8'd201: magnitude = 11'd1934;
      8'd202: magnitude = 11'd1938;
      8'd203: magnitude = 11'd1942;
      8'd204: magnitude = 11'd1946;
      8'd205: magnitude = 11'd1950;
      8'd206: magnitude = 11'd1953;
      8'd207: magnitude = 11'd1957;
      8'd208: magnitude = 11'd1961;
      8'd209: magnitude = 11'd1964;
      8'd210: magnitude = 11'd1968;
      8'd211: magnitude = 11'd1971;
      8'd212: magnitude = 11'd1975;
      8'd213: magnitude = 11'd1978;
      8'd214: magnitude = 11'd1981;
      8'd215: magnitude = 11'd1984;
      8'd216: magnitude = 11'd1987;
      8'd217: magnitude = 11'd1990;
      8'd218: magnitude = 11'd1993;
      8'd219: magnitude = 11'd1996;
      8'd220: magnitude = 11'd1999;
      8'd221: magnitude = 11'd2001;
      8'd222: magnitude = 11'd2004;
      8'd223: magnitude = 11'd2006;
      8'd224: magnitude = 11'd2009;
      8'd225: magnitude = 11'd2011;
      8'd226: magnitude = 11'd2014;
      8'd227: magnitude = 11'd2016;
      8'd228: magnitude = 11'd2018;
      8'd229: magnitude = 11'd2020;
      8'd230: magnitude = 11'd2022;
      8'd231: magnitude = 11'd2024;
      8'd232: magnitude = 11'd2026;
      8'd233: magnitude = 11'd2028;
      8'd234: magnitude = 11'd2029;
      8'd235: magnitude = 11'd2031;
      8'd236: magnitude = 11'd2032;
      8'd237: magnitude = 11'd2034;
      8'd238: magnitude = 11'd2035;
      8'd239: magnitude = 11'd2037;
      8'd240: magnitude = 11'd2038;
      8'd241: magnitude = 11'd2039;
      8'd242: magnitude = 11'd2040;
      8'd243: magnitude = 11'd2041;
      8'd244: magnitude = 11'd2042;
      8'd245: magnitude = 11'd2043;
      8'd246: magnitude = 11'd2044;
      8'd247: magnitude = 11'd2044;
      8'd248: magnitude = 11'd2045;
      8'd249: magnitude = 11'd2045;
      8'd250: magnitude = 11'd2046;
      8'd251: magnitude = 11'd2046;
      8'd252: magnitude = 11'd2047;
      8'd253: magnitude = 11'd2047;
      8'd254: magnitude = 11'd2047;
      8'd255: magnitude = 11'd2047;
    endcase
    return magnitude;
  endfunction

endmodule

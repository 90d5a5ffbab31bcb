# Small stitched netlist and chain list for the scan shift check: four short chains, and with "cut" chain 1 broken at its third flop
import sys
cut = len(sys.argv) > 2 and sys.argv[2] == "cut"
out = sys.argv[1]
lengths = [3, 4, 2, 5]
lines = ["module unfolder_chip (clk, rst_n, adc_clk, adc_hg, adc_lg, ts_sync, veto, busy, link_data, link_clk, link_ready,",
         "  spi_sclk, spi_cs_n, spi_mosi, spi_miso, test_mode, scan_en, scan_in);",
         " input clk; input rst_n; input adc_clk; input [11:0] adc_hg; input [11:0] adc_lg; input ts_sync; input veto;",
         " output busy; output [3:0] link_data; output link_clk; input link_ready; input spi_sclk; input spi_cs_n;",
         " input spi_mosi; output spi_miso; input test_mode; input scan_en; input [3:0] scan_in;",
         " wire core_clk, core_rst_n, core_test_mode, core_scan_en;",
         " sg13g2_IOPadIn pad_clk.u_cell (.pad(clk), .p2c(core_clk));".replace("pad_clk.u_cell", "\\pad_clk.u_cell "),
         " sg13g2_IOPadIn \\pad_rst_n.u_cell  (.pad(rst_n), .p2c(core_rst_n));",
         " sg13g2_IOPadIn \\pad_test_mode.u_cell  (.pad(test_mode), .p2c(core_test_mode));",
         " sg13g2_IOPadIn \\pad_scan_en.u_cell  (.pad(scan_en), .p2c(core_scan_en));",
         " assign busy = 1'b0;\n assign link_clk = 1'b0;\n assign spi_miso = 1'b0;"]
chains = []
for c, n in enumerate(lengths):
    lines.append(f" wire sin_{c}, sout_{c}, mux_{c}, d_{c};")
    lines.append(f" sg13g2_IOPadIn \\pad_scan_in_{c}.u_cell  (.pad(scan_in[{c}]), .p2c(sin_{c}));")
    lines.append(f" sg13g2_tielo tie_{c} (.L_LO(d_{c}));")
    prev = f"sin_{c}"
    names = []
    for k in range(n):
        name = f"u_core.u_unit{c}.bits[{k}]$_DFF_P_"
        q = f"q_{c}_{k}"
        scd = prev
        if c == 2 and k == 1:
            lines.append(f" wire b_{c}_{k};\n sg13g2_buf_1 \\hold{c}{k}  (.A({prev}), .X(b_{c}_{k}));")
            scd = f"b_{c}_{k}"
        if cut and c == 1 and k == 2:
            scd = f"d_{c}"
        lines.append(f" wire {q};\n sg13g2_sdfrbpq_1 \\{name}  (.CLK(core_clk), .D(d_{c}), .Q({q}), .RESET_B(core_rst_n), .SCD({scd}), .SCE(core_scan_en));")
        prev = q
        names.append(name)
    lines.append(f" sg13g2_mux2_2 \\u_core.gen_scan_out[{c}].u_mux.u_cell  (.A0(d_{c}), .A1({prev}), .S(core_test_mode), .X(mux_{c}));")
    lines.append(f" sg13g2_IOPadOut30mA \\pad_link_data_{c}.u_cell  (.c2p(mux_{c}), .pad(link_data[{c}]));")
    chains.append(names)
lines.append("endmodule")
open(out + "/unfolder_chip.v", "w").write("\n".join(lines) + "\n")
with open(out + "/chains.txt", "w") as f:
    f.write("# chain position flop edge\n")
    for c, names in enumerate(chains):
        f.write("".join(f"{c} {k} {name} rise\n" for k, name in enumerate(names)))

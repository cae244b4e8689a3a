// Revision tie cells

module revision_tie #(
    parameter logic [15:0] VALUE = 16'h0000
) (
    output logic [15:0] value
);

    // One tie-high and one tie-low a bit, placed side by side; a metal change
    // moves the bit's net from one to the other
    for (genvar i = 0; i < 16; i++) begin : g_bit
        logic high;
        logic low;

        (* keep *) sg13g2_tiehi u_high (.L_HI (high));
        (* keep *) sg13g2_tielo u_low (.L_LO (low));

        assign value[i] = VALUE[i] ? high : low;
    end

endmodule

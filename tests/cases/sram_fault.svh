// SRAM fault control

`ifndef SRAM_FAULT_SVH
`define SRAM_FAULT_SVH

// Shared by the testbench and the SRAM models in tests/cases/sram_fault_model.sv.
// The bench names one macro instance, port and read data bit; each model takes
// the setting at the rise of its BIST enable and holds it until the next rise.
package sram_fault;

    // Planted fault; an empty target plants none
    string       target = "";
    bit          on_port_b;
    int unsigned bit_index;
    bit          stuck_value;

    // BIST reads whose stored bit differs from the stuck value
    int unsigned corrupted_reads;

    // Hierarchical names of the models that can take a fault
    bit          models [string];

    function automatic bit is_word_char(input byte character);
        return (character >= "a" && character <= "z") || (character >= "A" && character <= "Z")
            || (character >= "0" && character <= "9") || character == "_";
    endfunction

    // Match an instance name between separators, so that u_rec_lo does not
    // match u_rec_lo_x. A flat netlist prints the same dotted names.
    function automatic bit names(input string path, input string name);
        int size;
        size = name.len();
        if (size == 0) return 1'b0;
        for (int i = 0; i + size <= path.len(); i++) begin
            if (path.substr(i, i + size - 1) == name
                && (i == 0 || !is_word_char(path[i - 1]))
                && (i + size == path.len() || !is_word_char(path[i + size])))
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic logic [63:0] mask(input string path, input bit port_b);
        if (!names(path, target) || on_port_b != port_b || bit_index > 63) return '0;
        return 64'd1 << bit_index;
    endfunction

endpackage

`endif

// Fault injection of the register file models, included inside each module
//
// With +ram_fault, bit 5 of every word reads as 0 (a stuck-at-0 cell column).
// +ram_fault=64 or +ram_fault=128 limits the fault to the macros of that
// depth, and +fault_from_ns=T holds it off until T, so one run can see a
// passing BIST and then a failing one.
// +fault_path=A,B,... limits it to the instances whose path contains one of
// the entries (u_decoder2, say). With +fault_step_ns=S as well, the macros of
// entry k are faulty from T + kS to T + (k+1)S only, so one run can fault
// one partition after another.
reg stuck_bit;
real fault_from_ns;
real fault_step_ns;
integer fault_depth;
integer fault_entry;
reg [8*200-1:0] fault_path;
reg [8*200-1:0] instance_path;

// Strings sit in the low bytes with their last character in byte 0, so the
// list's first entry is at the top.
function integer matched_entry;
    input [8*200-1:0] path;
    input [8*200-1:0] list;
    integer path_length;
    integer top;
    integer low;
    integer entry;
    integer start;
    integer index;
    reg same;
    begin
        path_length = 0;
        top = -1;
        for (index = 0; index < 200; index = index + 1) begin
            if (path[8 * index +: 8] != 8'd0) path_length = index + 1;
            if (list[8 * index +: 8] != 8'd0) top = index;
        end
        matched_entry = -1;
        entry = 0;
        while (top >= 0 && matched_entry < 0) begin
            low = top;
            while (low > 0 && list[8 * (low - 1) +: 8] != ",") low = low - 1;
            for (start = 0; start + top - low < path_length; start = start + 1) begin
                same = 1'b1;
                for (index = 0; index <= top - low; index = index + 1) begin
                    if (path[8 * (start + index) +: 8] != list[8 * (low + index) +: 8]) same = 1'b0;
                end
                if (same && matched_entry < 0) matched_entry = entry;
            end
            entry = entry + 1;
            top = low - 2;
        end
    end
endfunction

initial begin
    stuck_bit = $test$plusargs("ram_fault");
    if ($value$plusargs("ram_fault=%d", fault_depth)) begin
        stuck_bit = (fault_depth == DEPTH);
    end
    if (!$value$plusargs("fault_from_ns=%f", fault_from_ns)) begin
        fault_from_ns = 0.0;
    end
    if (!$value$plusargs("fault_step_ns=%f", fault_step_ns)) begin
        fault_step_ns = 0.0;
    end
    fault_entry = 0;
    fault_path = 0;
    if ($value$plusargs("fault_path=%s", fault_path)) begin
        $sformat(instance_path, "%m");
        fault_entry = matched_entry(instance_path, fault_path);
        stuck_bit = stuck_bit && (fault_entry >= 0);
    end
    fault_from_ns = fault_from_ns + fault_entry * fault_step_ns;
end

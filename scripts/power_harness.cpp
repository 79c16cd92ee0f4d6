// Simulation main for the power runs: the bench, with a VCD of one window
// (+vcd=FILE +vcd_from_ns=T +vcd_to_ns=T)

#include <verilated.h>
#include <verilated_vcd_c.h>

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vcinclodes_fec_tb.h"

static std::string plusarg_value(VerilatedContext* context, const std::string& name) {
    const std::string prefix = "+" + name + "=";
    const std::string match = context->commandArgsPlusMatch(prefix.c_str() + 1);
    if (match.compare(0, prefix.size(), prefix) != 0) return "";
    return match.substr(prefix.size());
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vcinclodes_fec_tb>(context.get(), "cinclodes_fec_tb");

    // Trace window
    const std::string vcd_path = plusarg_value(context.get(), "vcd");
    const std::string from_text = plusarg_value(context.get(), "vcd_from_ns");
    const std::string to_text = plusarg_value(context.get(), "vcd_to_ns");
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    std::unique_ptr<VerilatedVcdC> vcd;
    uint64_t from = 0;
    uint64_t to = 0;
    if (!vcd_path.empty()) {
        if (from_text.empty() || to_text.empty()) {
            std::fprintf(stderr, "POWER ERROR +vcd needs +vcd_from_ns and +vcd_to_ns\n");
            return 2;
        }
        from = static_cast<uint64_t>(std::llround(std::atof(from_text.c_str()) * ticks_per_ns));
        to = static_cast<uint64_t>(std::llround(std::atof(to_text.c_str()) * ticks_per_ns));
        // Only the design is traced: the power tool reads no other scope, and
        // the bench's own 64-bit stamps stop its VCD reader.
        vcd = std::make_unique<VerilatedVcdC>();
        vcd->dumpvars(99, "cinclodes_fec_tb.cinclodes_fec_tb.dut");
        bench->trace(vcd.get(), 99);
    }
    bool opened = false;
    bool closed = false;

    // The values at the window's start are its initial state, so only the
    // changes after it count. Both ends are time steps of their own, even
    // where the bench has no event, because the trace's first and last
    // times set the window's length.
    for (;;) {
        bench->eval();
        const uint64_t now = context->time();
        if (vcd && !opened && now >= from) {
            vcd->open(vcd_path.c_str());
            opened = true;
        }
        if (opened && !closed) {
            vcd->dump(now);
            if (now >= to) {
                vcd->close();
                closed = true;
                std::printf("POWER VCD from %llu to %llu ticks\n", static_cast<unsigned long long>(from),
                            static_cast<unsigned long long>(now));
                std::fflush(stdout);
            }
        }
        if (context->gotFinish() || !bench->eventsPending()) break;
        uint64_t next = bench->nextTimeSlot();
        if (vcd && !opened && next > from) next = from;
        if (opened && !closed && next > to) next = to;
        context->time(next);
    }

    // The bench prints its window in whole ns and may end inside its last
    // one; the trace then ends with the run, and the caller judges the gap.
    if (opened && !closed) {
        vcd->close();
        std::printf("POWER VCD from %llu to %llu ticks, end of run\n", static_cast<unsigned long long>(from),
                    static_cast<unsigned long long>(context->time()));
    }
    bench->final();
    return 0;
}

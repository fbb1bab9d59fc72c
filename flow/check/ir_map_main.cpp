#include <cstdio>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vmmu_top_tb.h"

static int request = 0;

extern "C" void ir_map_trace(int open) { request = open ? 1 : 2; }

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vmmu_top_tb>(context.get(), "");
    const std::string path = context->commandArgsPlusMatch("saif=");
    if (path.size() <= 6) {
        std::fprintf(stderr, "ir_map_main: +saif=FILE is missing\n");
        return 2;
    }

    // TRACE WINDOW
    // Times go to the trace relative to the window's start, so that the SAIF's duration and state times cover
    // the window alone.
    std::unique_ptr<VerilatedSaifC> trace;
    uint64_t start = 0;
    int windows = 0;
    while (!context->gotFinish()) {
        bench->eval();
        if (request == 1 && !trace && !windows) {
            trace = std::make_unique<VerilatedSaifC>();
            bench->trace(trace.get(), 99);
            trace->open(path.substr(6).c_str());
            start = context->time();
            std::printf("IR_MAP WINDOW OPEN %llu\n", static_cast<unsigned long long>(start));
        }
        if (trace) trace->dump(context->time() - start);
        if (request == 2 && trace) {
            trace->close();
            trace.reset();
            ++windows;
            std::printf("IR_MAP WINDOW CLOSE %llu\n", static_cast<unsigned long long>(context->time()));
        }
        request = 0;
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    if (trace) trace->close();
    bench->final();
    return 0;
}

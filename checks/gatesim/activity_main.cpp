// Bench driver with an activity window

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vhbu_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// Read a plusarg such as +saif_from_ns=2013
static bool plusarg(VerilatedContext* context, const std::string& name, std::string& value) {
    const std::string prefix = name + "=";
    const std::string match = context->commandArgsPlusMatch(prefix.c_str());
    if (match.empty()) return false;
    value = match.substr(prefix.size() + 1);
    return true;
}

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto bench = std::make_unique<Vhbu_tb>(context.get(), "TOP");

    // Read the window
    std::string file;
    std::string from_text;
    std::string to_text;
    const bool tracing = plusarg(context.get(), "saif", file);
    uint64_t from = 0;
    uint64_t to = UINT64_MAX;
    if (tracing) {
        if (!plusarg(context.get(), "saif_from_ns", from_text) || !plusarg(context.get(), "saif_to_ns", to_text)) {
            std::fprintf(stderr, "activity: +saif needs +saif_from_ns and +saif_to_ns\n");
            return 2;
        }
        from = std::strtoull(from_text.c_str(), nullptr, 10) * 1000;
        to = std::strtoull(to_text.c_str(), nullptr, 10) * 1000;
        if (to <= from) {
            std::fprintf(stderr, "activity: empty window %s to %s ns\n", from_text.c_str(), to_text.c_str());
            return 2;
        }
    }

    // Run the bench, recording activity only inside the window
    auto saif = std::make_unique<VerilatedSaifC>();
    if (tracing) bench->trace(saif.get(), 99);
    bool opened = false;
    bool closed = false;
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (tracing && !opened && now >= from) {
            saif->open(file.c_str());
            opened = true;
            std::printf("activity: window opened at %llu ps\n", static_cast<unsigned long long>(now));
        }
        // Count time from the window's start, because the SAIF writer takes the
        // span from time 0. Its first dump counts one rise on each bit that starts
        // high, at most one transition a net over the window.
        if (opened && !closed) {
            saif->dump(now - from);
            if (now >= to) {
                saif->close();
                closed = true;
                std::printf("activity: window closed at %llu ps\n", static_cast<unsigned long long>(now));
            }
        }
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();
        // Stop exactly at the window edges, so the recorded span is the window
        if (tracing && !opened && next > from) {
            context->time(from);
            continue;
        }
        if (opened && !closed && next > to) {
            context->time(to);
            continue;
        }
        context->time(next);
    }
    bench->final();
    if (tracing && !closed) {
        if (opened) saif->close();
        std::fprintf(stderr, "activity: the run ended before the window closed\n");
        return 3;
    }
    return 0;
}

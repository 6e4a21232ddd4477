// Runs the testbench and counts the toggles of the traced scopes into the SAIF file given by +saif=

#include <memory>
#include <string>

#include "Veqam_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Veqam_tb>(context.get(), "");

    std::string path = context->commandArgsPlusMatch("saif=");
    if (path.size() <= 6) {
        VL_PRINTF("power: no +saif=FILE given\n");
        return 2;
    }
    path = path.substr(6);

    VerilatedSaifC saif;
    bench->trace(&saif, 99);
    saif.open(path.c_str());

    while (!context->gotFinish()) {
        bench->eval();
        saif.dump(context->time());
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    if (!context->gotFinish()) {
        VL_PRINTF("power: the bench ran out of events before $finish\n");
    }
    bench->final();
    saif.close();
    return context->gotFinish() ? 0 : 1;
}

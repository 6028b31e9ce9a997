// $stop and $fatal for the coverage builds
#include "verilated.h"
#include "verilated_cov.h"

// A failing bench ends in $fatal, which aborts before main() writes the
// coverage data, so we write it here first and then abort as usual.
void vl_stop(const char* filename, int linenum, const char* hier) VL_MT_UNSAFE {
    if (Verilated::threadContextp()->gotFinish()) return;
    Verilated::threadContextp()->coveragep()->write();
    vl_fatal(filename, linenum, hier, "Verilog $stop");
}

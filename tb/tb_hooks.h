// Per-case hooks of the testbench helpers
#pragma once
#include <functional>
#include <string>
#include <vector>

#include "tb_case.h"
#include "tb_host.h"

struct CaseContext {
    const Case& c;
    HostPort& host;
    std::vector<std::string>& failures;
    double now_ps = 0;
};

// A helper adds its hooks from a static object in its own file and decides from the case
// whether it has anything to do
struct CaseHooks {
    std::vector<std::function<void(CaseContext&)>> start;  // host port out of reset, before regs.txt
    std::vector<std::function<void(CaseContext&, long period)>> period;  // end of line period - 1 of group A
    std::vector<std::function<void(CaseContext&)>> end;  // after the drain, the case waits for what is queued here
    std::vector<std::function<void(CaseContext&)>> verdict;  // last chance to add failures
};

inline CaseHooks& case_hooks() {
    static CaseHooks hooks;
    return hooks;
}

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_syms.h"
#include "Vbench.h"

namespace {

struct Word {
  std::string name;
  const void* data;
  VerilatedVarType type;
  int bits;
  int low;
  bool vector;
  std::vector<uint32_t> last;
  std::vector<uint64_t> toggles;
  std::vector<uint64_t> high;
};

std::string option(int argc, char** argv, const char* key, const char* fallback) {
  const size_t length = std::strlen(key);
  for (int index = 1; index < argc; ++index) {
    if (std::strncmp(argv[index], key, length) == 0 && argv[index][length] == '=') return argv[index] + length + 1;
  }
  if (!fallback) {
    std::fprintf(stderr, "activity: %s= is missing\n", key);
    std::exit(2);
  }
  return fallback;
}

const VerilatedScope* find_scope(VerilatedContext* context, const std::string& name) {
  const VerilatedScope* scope = context->scopeFind(("TOP." + name).c_str());
  if (!scope) scope = context->scopeFind(name.c_str());
  if (!scope) {
    std::fprintf(stderr, "activity: no scope %s (was it made public?)\n", name.c_str());
    std::exit(2);
  }
  return scope;
}

const void* find_variable(const VerilatedScope* scope, const char* name) {
  VerilatedVar* variable = scope->varFind(name);
  if (!variable) {
    std::fprintf(stderr, "activity: no variable %s in %s\n", name, scope->name());
    std::exit(2);
  }
  return variable->datap();
}

// one 32-bit word of a variable, so that every width reads the same way
uint32_t word(const Word& signal, int index) {
  switch (signal.type) {
    case VLVT_UINT8: return *static_cast<const uint8_t*>(signal.data);
    case VLVT_UINT16: return *static_cast<const uint16_t*>(signal.data);
    case VLVT_UINT32: return *static_cast<const uint32_t*>(signal.data);
    case VLVT_UINT64: return static_cast<uint32_t>(*static_cast<const uint64_t*>(signal.data) >> (32 * index));
    default: return static_cast<const uint32_t*>(signal.data)[index];
  }
}

void sample(std::vector<Word>& signals, bool count) {
  for (Word& signal : signals) {
    for (int index = 0; index < static_cast<int>(signal.last.size()); ++index) {
      const uint32_t now = word(signal, index);
      const int width = std::min(32, signal.bits - 32 * index);
      if (count) {
        const uint32_t changed = now ^ signal.last[index];
        for (int bit = 0; bit < width; ++bit) {
          const uint32_t mask = 1u << bit;
          signal.toggles[32 * index + bit] += (changed & mask) != 0;
          signal.high[32 * index + bit] += (now & mask) != 0;
        }
      }
      signal.last[index] = now;
    }
  }
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto model = std::make_unique<Vbench>(context.get(), "");

  const std::string scope_name = option(argc, argv, "+activity_scope", nullptr);
  const std::string out = option(argc, argv, "+activity_out", nullptr);
  const long window = std::atol(option(argc, argv, "+activity_cycles", "2000").c_str());

  // the bench's clock and the start of its measured window
  model->eval();
  const VerilatedScope* bench = find_scope(context.get(), "twr_tb");
  const auto* clock = static_cast<const uint8_t*>(find_variable(bench, "clk"));
  const auto* measure = static_cast<const uint64_t*>(find_variable(bench, "measure_cycle"));

  std::vector<Word> signals;
  const VerilatedScope* scope = find_scope(context.get(), scope_name);
  for (auto& entry : *scope->varsp()) {
    const VerilatedVar& variable = entry.second;
    if (variable.isParam() || variable.udims() > 0) continue;
    const VerilatedVarType type = variable.vltype();
    if (type != VLVT_UINT8 && type != VLVT_UINT16 && type != VLVT_UINT32 && type != VLVT_UINT64 &&
        type != VLVT_WDATA) {
      continue;
    }
    Word signal;
    signal.name = variable.name();
    signal.data = variable.datap();
    signal.type = type;
    signal.bits = static_cast<int>(variable.entBits());
    signal.vector = variable.pdims() > 0;
    signal.low = signal.vector ? variable.packedRanges()[0].low() : 0;
    signal.last.assign((signal.bits + 31) / 32, 0);
    signal.toggles.assign(signal.bits, 0);
    signal.high.assign(signal.bits, 0);
    signals.push_back(std::move(signal));
  }
  std::printf("activity: %zu variables in %s\n", signals.size(), scope_name.c_str());

  uint8_t last_clock = *clock;
  long cycles = -1;
  long samples = 0;
  bool written = false;
  while (!context->gotFinish()) {
    model->eval();
    if (*clock != last_clock) {
      last_clock = *clock;
      if (cycles < 0 && *measure != 0 && *clock) {
        sample(signals, false);
        cycles = 0;
      } else if (cycles >= 0 && !written) {
        sample(signals, true);
        ++samples;
        if (*clock && ++cycles == window) {
          FILE* stream = std::fopen(out.c_str(), "w");
          if (!stream) {
            std::fprintf(stderr, "activity: cannot write %s\n", out.c_str());
            return 2;
          }
          std::fprintf(stream, "# scope %s cycles %ld samples %ld from cycle %llu\n", scope_name.c_str(), cycles,
                       samples, static_cast<unsigned long long>(*measure));
          std::fprintf(stream, "name,toggles,high\n");
          for (const Word& signal : signals) {
            for (int bit = 0; bit < signal.bits; ++bit) {
              if (signal.vector) {
                std::fprintf(stream, "%s[%d],%llu,%llu\n", signal.name.c_str(), signal.low + bit,
                             static_cast<unsigned long long>(signal.toggles[bit]),
                             static_cast<unsigned long long>(signal.high[bit]));
              } else {
                std::fprintf(stream, "%s,%llu,%llu\n", signal.name.c_str(),
                             static_cast<unsigned long long>(signal.toggles[bit]),
                             static_cast<unsigned long long>(signal.high[bit]));
              }
            }
          }
          std::fclose(stream);
          written = true;
          std::printf("activity: %ld cycles from cycle %llu written to %s\n", cycles,
                      static_cast<unsigned long long>(*measure), out.c_str());
        }
      }
    }
    if (!model->eventsPending()) break;
    context->time(model->nextTimeSlot());
  }
  model->final();
  if (!written) {
    std::fprintf(stderr, "activity: the run ended before %ld cycles of its measured window\n", window);
    return 1;
  }
  return 0;
}

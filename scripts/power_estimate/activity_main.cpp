// Workload run with net activity counts
#include <algorithm>
#include <cctype>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_syms.h"

// One bit of a net
struct Bit {
  std::string name;
  uint64_t toggles = 0;
  uint64_t high = 0;
  uint64_t since = 0;
};

// One variable of the netlist scope, read as a whole word at every time slot
struct Word {
  const void* data;
  int bytes;
  int width;
  uint64_t mask;
  size_t first;
  uint64_t last;
};

static uint64_t read_word(const Word& word) {
  switch (word.bytes) {
    case 1: return *static_cast<const uint8_t*>(word.data);
    case 2: return *static_cast<const uint16_t*>(word.data);
    case 4: return *static_cast<const uint32_t*>(word.data);
    default: return *static_cast<const uint64_t*>(word.data);
  }
}

// Spell a name for SAIF, with every character but letters, digits and underscores escaped
static std::string saif_name(const std::string& name) {
  std::string text;
  for (char c : name) {
    if (!(isalnum(static_cast<unsigned char>(c)) || c == '_')) text += '\\';
    text += c;
  }
  return text;
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto bench = std::make_unique<Vbench>(context.get(), "");
  const std::string saif_arg = context->commandArgsPlusMatch("saif=");
  const std::string scope_arg = context->commandArgsPlusMatch("scope=");
  if (saif_arg.empty() || scope_arg.empty()) {
    VL_PRINTF("FAIL: give +saif=FILE and +scope=NAME\n");
    return 2;
  }
  const std::string scope_name = scope_arg.substr(7);

  // Settle time zero, then list every public variable of the netlist scope
  bench->eval();
  const VerilatedScope* scope = context->scopeFind(scope_name.c_str());
  if (!scope || !scope->varsp()) {
    VL_PRINTF("FAIL: no public variables in scope %s\n", scope_name.c_str());
    return 1;
  }
  std::vector<Word> words;
  std::vector<Bit> bits;
  for (const auto& entry : *scope->varsp()) {
    const VerilatedVar& variable = entry.second;
    std::string name = variable.name();
    if (!name.empty() && name[0] == '\\') name = name.substr(1);
    while (!name.empty() && name.back() == ' ') name.pop_back();
    if (variable.udims() != 0 || variable.pdims() > 1) {
      VL_PRINTF("FAIL: %s is an array, which a flat netlist does not hold\n", name.c_str());
      return 1;
    }
    int bytes = 0;
    switch (variable.vltype()) {
      case VLVT_UINT8: bytes = 1; break;
      case VLVT_UINT16: bytes = 2; break;
      case VLVT_UINT32: bytes = 4; break;
      case VLVT_UINT64: bytes = 8; break;
      default:
        VL_PRINTF("FAIL: %s is wider than 64 bits\n", name.c_str());
        return 1;
    }
    int low = 0;
    int high = 0;
    if (variable.pdims() == 1) {
      low = std::min(variable.packedRanges()[0].left(), variable.packedRanges()[0].right());
      high = std::max(variable.packedRanges()[0].left(), variable.packedRanges()[0].right());
    }
    const int width = high - low + 1;
    Word word{variable.datap(), bytes, width, width == 64 ? ~0ULL : (1ULL << width) - 1, bits.size(), 0};
    word.last = read_word(word) & word.mask;
    words.push_back(word);
    for (int index = low; index <= high; ++index) {
      Bit bit;
      bit.name = variable.pdims() == 1 ? name + "[" + std::to_string(index) + "]" : name;
      bits.push_back(bit);
    }
  }
  VL_PRINTF("counting %zu nets of %zu variables in %s\n", bits.size(), words.size(), scope_name.c_str());

  // Count the changes at the end of every time slot, so that glitches within a slot are not seen
  uint64_t slots = 0;
  while (!context->gotFinish() && bench->eventsPending()) {
    context->time(bench->nextTimeSlot());
    bench->eval();
    const uint64_t now = context->time();
    ++slots;
    for (Word& word : words) {
      const uint64_t value = read_word(word) & word.mask;
      uint64_t changed = value ^ word.last;
      while (changed) {
        const int position = __builtin_ctzll(changed);
        Bit& bit = bits[word.first + position];
        ++bit.toggles;
        if ((word.last >> position) & 1) bit.high += now - bit.since;
        bit.since = now;
        changed &= changed - 1;
      }
      word.last = value;
    }
  }
  bench->final();
  if (!context->gotFinish()) {
    VL_PRINTF("FAIL: the bench ran out of events before $finish\n");
    return 1;
  }

  // Close the high intervals and write the counts as SAIF
  const uint64_t end = context->time();
  for (const Word& word : words) {
    for (int position = 0; position < word.width; ++position) {
      Bit& bit = bits[word.first + position];
      if ((word.last >> position) & 1) bit.high += end - bit.since;
    }
  }
  FILE* saif = fopen(saif_arg.substr(6).c_str(), "w");
  if (!saif) {
    VL_PRINTF("FAIL: cannot write %s\n", saif_arg.substr(6).c_str());
    return 1;
  }
  fprintf(saif, "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(PROGRAM_NAME \"power_estimate\")\n");
  fprintf(saif, "(DIVIDER / )\n(TIMESCALE %s)\n(DURATION %llu)\n", context->timeprecisionString(),
          static_cast<unsigned long long>(end));
  std::vector<std::string> parts;
  for (size_t start = 0;;) {
    const size_t dot = scope_name.find('.', start);
    parts.push_back(scope_name.substr(start, dot == std::string::npos ? std::string::npos : dot - start));
    if (dot == std::string::npos) break;
    start = dot + 1;
  }
  for (const std::string& part : parts) fprintf(saif, "(INSTANCE %s\n", saif_name(part).c_str());
  fprintf(saif, "(NET\n");
  for (const Bit& bit : bits) {
    fprintf(saif, "(%s (T0 %llu) (T1 %llu) (TC %llu))\n", saif_name(bit.name).c_str(),
            static_cast<unsigned long long>(end - bit.high), static_cast<unsigned long long>(bit.high),
            static_cast<unsigned long long>(bit.toggles));
  }
  fprintf(saif, ")\n");
  for (size_t level = 0; level < parts.size(); ++level) fprintf(saif, ")\n");
  fprintf(saif, ")\n");
  fclose(saif);
  VL_PRINTF("%llu time slots, %llu in simulator units\n", static_cast<unsigned long long>(slots),
            static_cast<unsigned long long>(end));
  return 0;
}

// Registry of the protected state that the library cells offer for upset injection
#include <svdpi.h>

#include <algorithm>
#include <cstdint>
#include <map>
#include <random>
#include <string>
#include <utility>
#include <vector>

extern "C" {
void upset_flip(int word, int position);
svBit upset_peek(int word, int position);
svBit upset_writing();
}

namespace {

enum Kind { REGISTER = 0, SYNCHRONIZER = 1, RESET_SYNCHRONIZER = 2, RAM = 3, TABLE = 4 };

struct Instance {
  std::string path;
  int kind;
  int words;
  int width;
  svScope scope;
  bool selected;
  int stages;
  int64_t busy_until;
  int64_t upsets;
  int64_t corrected;
  int64_t overwritten;
  int64_t repaired_by_write;
};

struct Pending {
  std::vector<bool> original;
  int64_t cycle;
};

std::vector<Instance> instances;
std::map<svScope, int> by_scope;
std::vector<int> population;
std::vector<uint64_t> population_end;
std::mt19937_64 generator(1);
std::map<std::pair<int, int>, Pending> pending;

int64_t taken[TABLE + 1] = {};
int64_t overwritten_total = 0;
int64_t spurious_total = 0;
int64_t wrong_total = 0;
int64_t redraws = 0;

bool is_memory(int kind) { return kind == RAM || kind == TABLE; }

uint64_t bits_of(const Instance& instance) {
  return uint64_t(instance.words) * uint64_t(instance.width);
}

std::vector<bool> read_word(int index, int word) {
  const Instance& instance = instances[index];
  std::vector<bool> bits(instance.width);
  svSetScope(instance.scope);
  for (int b = 0; b < instance.width; b++) bits[b] = upset_peek(word, b) != 0;
  return bits;
}

bool busy(int index, int word, int64_t cycle) {
  const Instance& instance = instances[index];
  if (is_memory(instance.kind)) return pending.count({index, word}) != 0;
  return cycle <= instance.busy_until;
}

}  // namespace

// called by the library cells

extern "C" void upset_register(const char* path, int kind, int words, int width) {
  Instance instance{};
  instance.path = path;
  instance.kind = kind;
  instance.words = words;
  instance.width = width;
  instance.scope = svGetScope();
  instance.selected = true;
  instance.stages = kind == SYNCHRONIZER || kind == RESET_SYNCHRONIZER ? words / 3 : 1;
  instance.busy_until = -1;
  by_scope[instance.scope] = int(instances.size());
  instances.push_back(instance);
}

// source 0 is a datapath write, 1 a scrub write-back
extern "C" void upset_written(int word, int source, const svBitVecVal* data) {
  auto found = by_scope.find(svGetScope());
  if (found == by_scope.end()) return;
  int index = found->second;
  Instance& instance = instances[index];
  auto entry = pending.find({index, word});

  if (source == 0) {
    if (entry != pending.end()) {
      instance.overwritten++;
      overwritten_total++;
      pending.erase(entry);
    }
    return;
  }

  if (entry == pending.end()) {
    spurious_total++;
    return;
  }
  for (int b = 0; b < instance.width; b++) {
    bool bit = (data[b / 32] >> (b % 32)) & 1u;
    if (bit != entry->second.original[b]) {
      wrong_total++;
      break;
    }
  }
  instance.corrected++;
  taken[instance.kind]++;
  pending.erase(entry);
}

// called by the bench

extern "C" void upset_seed(int seed) { generator.seed(uint64_t(seed)); }

// uniform in 0 to limit - 1
extern "C" long long upset_random(long long limit) {
  std::uniform_int_distribution<long long> draw(0, limit - 1);
  return draw(generator);
}

// write-backs of words with an upset in memories of this kind since the last call
extern "C" long long upset_take(int kind) {
  long long count = taken[kind];
  taken[kind] = 0;
  return count;
}

extern "C" int upset_instances() { return int(instances.size()); }

extern "C" const char* upset_path(int index) { return instances[index].path.c_str(); }

extern "C" int upset_kind(int index) { return instances[index].kind; }

extern "C" int upset_stages(int index) { return instances[index].stages; }

// what: 0 bits, 1 upsets, 2 corrected, 3 overwritten, 4 pending, 5 repaired by a write
extern "C" long long upset_figure(int index, int what) {
  const Instance& instance = instances[index];
  switch (what) {
    case 0: return (long long)bits_of(instance);
    case 1: return instance.upsets;
    case 2: return instance.corrected;
    case 3: return instance.overwritten;
    case 4:
      return std::count_if(pending.begin(), pending.end(),
                           [index](const auto& p) { return p.first.first == index; });
    default: return instance.repaired_by_write;
  }
}

// Only instances whose path contains every word of the filter, separated by
// spaces, and whose kind is in the mask (bit k for kind k) are drawn from. An
// empty filter takes every path.
extern "C" long long upset_select(const char* filter, int kinds) {
  std::vector<std::string> words;
  std::string all(filter);
  size_t start = 0;
  while (start < all.size()) {
    size_t end = all.find(' ', start);
    if (end == std::string::npos) end = all.size();
    if (end > start) words.push_back(all.substr(start, end - start));
    start = end + 1;
  }

  population.clear();
  population_end.clear();
  uint64_t total = 0;
  for (size_t i = 0; i < instances.size(); i++) {
    bool match = (kinds >> instances[i].kind) & 1;
    for (const auto& w : words)
      if (instances[i].path.find(w) == std::string::npos) match = false;
    instances[i].selected = match;
    if (!match) continue;
    total += bits_of(instances[i]);
    population.push_back(int(i));
    population_end.push_back(total);
  }
  return (long long)total;
}

// One upset, drawn uniformly over the selected bits. A draw that lands on a
// word or register still waiting for its correction is drawn again. With
// copies = 2 the same bit of a second copy or the next bit of the same RAM
// word is flipped too. Returns the instance, or -1 when no free bit was found.
extern "C" int upset_strike(long long cycle, int copies, int* word, int* position) {
  if (population.empty()) return -1;
  uint64_t total = population_end.back();
  std::uniform_int_distribution<uint64_t> draw(0, total - 1);

  for (int attempt = 0; attempt < 1000; attempt++) {
    uint64_t bit = draw(generator);
    size_t slot = std::upper_bound(population_end.begin(), population_end.end(), bit)
                  - population_end.begin();
    int index = population[slot];
    Instance& instance = instances[index];
    uint64_t offset = bit - (slot == 0 ? 0 : population_end[slot - 1]);
    int w = int(offset / uint64_t(instance.width));
    int b = int(offset % uint64_t(instance.width));
    if (busy(index, w, cycle)) {
      redraws++;
      continue;
    }

    if (is_memory(instance.kind)) {
      Pending entry;
      entry.original = read_word(index, w);
      entry.cycle = cycle;
      pending[{index, w}] = entry;
    } else {
      // A register copy is repaired at the next edge. A chain holds the upset
      // until it is shifted out, and a reset chain then resets one copy.
      if (instance.kind == REGISTER) instance.busy_until = cycle;
      else instance.busy_until = cycle + instance.stages + (instance.kind == RESET_SYNCHRONIZER ? 2 : 0);
    }

    svSetScope(instance.scope);
    if (instance.kind == REGISTER && upset_writing()) instance.repaired_by_write++;
    upset_flip(w, b);
    if (copies > 1) {
      if (is_memory(instance.kind)) upset_flip(w, (b + 1) % instance.width);
      else upset_flip((w + instance.stages) % instance.words, b);
    }
    instance.upsets++;
    *word = w;
    *position = b;
    return index;
  }
  return -1;
}

// 1 when the three copies of a register or the three chains of a
// synchronizer hold the same value
extern "C" int upset_copies_agree(int index) {
  const Instance& instance = instances[index];
  int stages = instance.stages;
  for (int s = 0; s < stages; s++) {
    std::vector<bool> a = read_word(index, s);
    std::vector<bool> b = read_word(index, s + stages);
    std::vector<bool> c = read_word(index, s + 2 * stages);
    if (a != b || a != c) return 0;
  }
  return 1;
}

// totals: 1 overwritten before their correction, 2 write-backs of words with
// no upset, 3 write-backs that did not restore the word, 4 words still
// waiting, 5 of them older than the cycle given, 6 redraws
extern "C" long long upset_total(int what, long long cycle) {
  switch (what) {
    case 1: return overwritten_total;
    case 2: return spurious_total;
    case 3: return wrong_total;
    case 4: return (long long)pending.size();
    case 5:
      return std::count_if(pending.begin(), pending.end(),
                           [cycle](const auto& p) { return p.second.cycle < cycle; });
    default: return redraws;
  }
}

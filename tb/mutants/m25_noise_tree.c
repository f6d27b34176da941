#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>

#define ROW_MASK ((1ULL << 43) - 1)
#define NOISE_MAX 0x3ffffULL

// RECIPROCALS BY UNUSED COUNT
static const uint64_t reciprocal[13] = {0, 65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192, 7282, 6554, 5958, 5461};

// This models the noise_tree block of pucch_detect from its rows, levels and widths. It does not
// read the RTL, so a change there must be made here as well.
static uint64_t noise(uint64_t sum, uint64_t recip, int flip_level, int flip_group, uint64_t flip_mask)
{
  uint64_t rows[18];
  uint64_t next[18];
  int size = 18;
  int level = 0;

  // PARTIAL PRODUCTS AND ROUNDING ROW
  for (int i = 0; i < 17; i++)
    rows[i] = ((recip >> i) & 1) ? ((sum << i) & ROW_MASK) : 0;
  rows[17] = 0x40000;

  // 3:2 LEVELS
  while (size > 2) {
    int groups = size / 3;
    level++;
    for (int g = 0; g < groups; g++) {
      uint64_t a = rows[3 * g];
      uint64_t b = rows[3 * g + 1];
      uint64_t c = rows[3 * g + 2];
      if (level == flip_level && g == flip_group)
        next[2 * g] = a ^ b ^ (c ^ flip_mask);
      else
        next[2 * g] = a ^ b ^ c;
      next[2 * g + 1] = (((a & b) | (a & c) | (b & c)) << 1) & ROW_MASK;
    }
    for (int r = 3 * groups; r < size; r++)
      next[r - groups] = rows[r];
    size -= groups;
    for (int r = 0; r < size; r++)
      rows[r] = next[r];
  }
  if (level != 6) {
    fprintf(stderr, "tree has %d levels, expected 6\n", level);
    exit(2);
  }

  // FINAL ADD AND SATURATION
  uint64_t product = (rows[0] + rows[1]) & ROW_MASK;
  uint64_t wide = (product >> 19) & 0xffffff;
  return (wide >> 18) ? NOISE_MAX : (wide & NOISE_MAX);
}

int main(int argc, char **argv)
{
  if (argc != 4) {
    fprintf(stderr, "usage: %s level group bit\n", argv[0]);
    return 2;
  }
  int level = atoi(argv[1]);
  int group = atoi(argv[2]);
  int bit = atoi(argv[3]);
  uint64_t mask = 1ULL << bit;
  uint64_t checked = 0;
  uint64_t differ = 0;
  uint64_t off_rule = 0;

  // EVERY 25-BIT SUM AND COUNT
  for (int count = 0; count < 13; count++) {
    for (uint64_t sum = 0; sum < (1ULL << 25); sum++) {
      uint64_t good = noise(sum, reciprocal[count], 0, 0, 0);
      uint64_t mutant = noise(sum, reciprocal[count], level, group, mask);
      uint64_t rounded = (sum * reciprocal[count] + (1ULL << 18)) >> 19;
      if (good != (rounded > NOISE_MAX ? NOISE_MAX : rounded))
        off_rule++;
      if (good != mutant) {
        if (differ < 3)
          printf("differs: count %d, sum %llu: %05llx against %05llx\n", count, (unsigned long long)sum,
                 (unsigned long long)good, (unsigned long long)mutant);
        differ++;
      }
      checked++;
    }
  }

  printf("level %d group %d bit %d: %llu inputs, %llu differ, %llu off the rounding rule\n", level, group, bit,
         (unsigned long long)checked, (unsigned long long)differ, (unsigned long long)off_rule);
  return differ != 0 || off_rule != 0;
}

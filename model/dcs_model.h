#ifndef DCS_MODEL_H
#define DCS_MODEL_H

#include <stdint.h>

#define DCS_CHANNELS 32
#define DCS_POINTS 8
#define DCS_GROUPS 8

/* One frame as the block sees it. Features are stored row-major with row_stride pixels a row. */
struct dcs_frame {
    int width;
    int height;
    int shift;
    int row_stride;
    const int8_t *right;
    const int8_t *left;
};

/* Pixel beat fields. offset_y holds the raw 6-bit value, -32 to 31. */
struct dcs_pixel {
    int16_t disparity;
    int8_t offset_x[DCS_POINTS];
    int8_t offset_y[DCS_POINTS];
};

struct dcs_word128 {
    uint64_t low;
    uint64_t high;
};

uint64_t dcs_point(const struct dcs_frame *frame, int x, int y, const struct dcs_pixel *pixel, int point);

struct dcs_word128 dcs_pack_pixel(const struct dcs_pixel *pixel);
struct dcs_pixel dcs_unpack_pixel(struct dcs_word128 word);
struct dcs_word128 dcs_pack_config(int width, int height, int shift);

#endif

#!/usr/bin/env python3
"""KITE-ZC model checks on hand-worked cases."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import kite_model as km  # noqa: E402


def configured_model(depth_ctrl, front=0, back=0):
    model = km.KiteModel()
    model.registers.write(km.REG_SURF_BASE, 0x00001000)
    model.registers.write(km.REG_SURF_BASE + 8, 16)
    model.registers.write(km.REG_TEST_BASE, depth_ctrl)
    model.registers.write(km.REG_TEST_BASE + 4, front)
    model.registers.write(km.REG_TEST_BASE + 8, back)
    return model


def store(model, half, pixel, depth, stencil):
    """Set one pixel of the line of tile (0, 0) on surface 0."""
    model.line(0x1000)[half * 8 + pixel] = (stencil << 24) | depth


def quad(depth, coverage=0xFF, sref=0, face=0, half=0):
    return km.QuadPair(depth, coverage, sref, face, 0, 0, 0, 0, half, 0)


def test_line_addressing():
    # tile (96, 64): slice 96[1:0] ^ 64[1:0] = 0, set {64[3:2], 96[4:2]} = {0, 0}
    assert km.slice_of(96, 64) == 0
    assert km.set_of(96, 64) == 0
    # tile (0x5A7, 0x9C6): slice 3 ^ 2 = 1, set {01, 001} = 9
    assert km.slice_of(0x5A7, 0x9C6) == 1
    assert km.set_of(0x5A7, 0x9C6) == 9
    # tag {surf 5, tile_y[11:4] 0x9C, tile_x[11:5] 0x2D, tile_y[1:0] 2}
    assert km.tag_of(5, 0x5A7, 0x9C6) == (5 << 17) | (0x9C << 9) | (0x2D << 2) | 2
    assert km.key_from(1, 9, km.tag_of(5, 0x5A7, 0x9C6)) == km.key_of(5, 0x5A7, 0x9C6)
    # 0x12_3456_7000 + (64 * 2048 + 96) * 64 = 0x12_3456_7000 + 0x80_1800
    assert km.line_address(0x12_3456_7000, 2048, 96, 64) == 0x12_34D6_8800
    # 0xFF_FFFF_F000 + (4096 + 1) * 64 wraps past 2^40 to 0x3_F040
    assert km.line_address(0xFF_FFFF_F000, 4096, 1, 1) == 0x3_F040


def test_quad_pair_layout():
    qp = km.QuadPair([0x123456] + [0] * 7, 0x81, 0xA5, 1, 2, 6, 0xABC, 0x123, 1, 0x7E)
    value = qp.pack()
    assert value & 0xFFFFFF == 0x123456
    assert (value >> 192) & 0xFF == 0x81
    assert (value >> 200) & 0xFF == 0xA5
    assert (value >> 208) & 1 == 1
    assert (value >> 209) & 3 == 2
    assert (value >> 211) & 7 == 6
    assert (value >> 214) & 0xFFF == 0xABC
    assert (value >> 226) & 0xFFF == 0x123
    assert (value >> 238) & 1 == 1
    assert value >> 239 == 0x7E
    assert km.QuadPair.unpack(value).pack() == value


def test_depth_less_with_write():
    model = configured_model(km.depth_register(km.LESS, 1, 0))
    store(model, 0, 0, 0x000100, 0x33)
    store(model, 0, 1, 0x000100, 0x44)
    mask, _, changed = model.process(quad([0x0000FF, 0x000101] + [0xFFFFFF] * 6, coverage=0x03))
    assert mask == 0x01
    assert changed
    assert model.line(0x1000)[0] == 0x330000FF
    assert model.line(0x1000)[1] == 0x44000100


def test_depth_equal_without_write():
    model = configured_model(km.depth_register(km.EQUAL, 0, 0))
    store(model, 1, 7, 0xABCDEF, 0)
    mask, _, changed = model.process(quad([0] * 7 + [0xABCDEF], coverage=0x80, half=1))
    assert mask == 0x80
    assert not changed


def test_uncovered_pixels():
    model = configured_model(km.depth_register(km.ALWAYS, 1, 1),
                             km.stencil_register(km.ALWAYS, km.ZERO, km.ZERO, km.ZERO, 0xFF, 0xFF))
    before = list(model.line(0x1000))
    mask, _, _ = model.process(quad([0x111111] * 8, coverage=0x00))
    assert mask == 0
    assert model.line(0x1000) == before


def test_stencil_saturate_and_wrap():
    assert km.stencil_operation(km.INCR_SAT, 255, 0) == 255
    assert km.stencil_operation(km.DECR_SAT, 0, 0) == 0
    assert km.stencil_operation(km.INCR_WRAP, 255, 0) == 0
    assert km.stencil_operation(km.DECR_WRAP, 0, 0) == 255
    assert km.stencil_operation(km.INVERT, 0x5A, 0) == 0xA5
    assert km.stencil_operation(km.REPLACE, 0x5A, 0x3C) == 0x3C


def test_stencil_masks_and_operations():
    # read mask 0x0F: (0x12 & 0x0F) == (0x32 & 0x0F) passes; depth NEVER fails, so zfail REPLACE applies
    # write mask 0x0F: (0x32 & 0xF0) | (0x12 & 0x0F) = 0x32
    front = km.stencil_register(km.EQUAL, km.ZERO, km.REPLACE, km.INVERT, 0x0F, 0x0F)
    model = configured_model(km.depth_register(km.NEVER, 1, 1), front)
    store(model, 0, 0, 0x000010, 0x32)
    mask, _, _ = model.process(quad([0x000010] * 8, coverage=0x01, sref=0x12))
    assert mask == 0
    assert model.line(0x1000)[0] == 0x32000010
    # stencil fails (0x3 != 0x5): fail ZERO under write mask 0x0F gives 0xA5 & 0xF0 = 0xA0
    store(model, 0, 1, 0x000010, 0xA5)
    mask, _, _ = model.process(quad([0x000010] * 8, coverage=0x02, sref=0x13))
    assert mask == 0
    assert model.line(0x1000)[1] == 0xA0000010


def test_back_face_and_depth_pass():
    # back face: GREATER on stencil 0x40 > 0x20 passes, depth LEQUAL passes, zpass INCR_WRAP on 0x20
    back = km.stencil_register(km.GREATER, km.KEEP, km.KEEP, km.INCR_WRAP, 0xFF, 0xFF)
    model = configured_model(km.depth_register(km.LEQUAL, 1, 1), 0, back)
    store(model, 0, 2, 0x000500, 0x20)
    mask, _, _ = model.process(quad([0x000500] * 8, coverage=0x04, sref=0x40, face=1))
    assert mask == 0x04
    assert model.line(0x1000)[2] == 0x21000500


def test_write_intent():
    # depth write alone
    model = configured_model(km.depth_register(km.NEVER, 1, 0))
    assert model.write_intent(quad([0] * 8))
    assert not model.write_intent(quad([0] * 8, coverage=0x00))
    # stencil needs a nonzero write mask and one operation other than KEEP, on the quad pair's face
    keep = km.stencil_register(km.ALWAYS, km.KEEP, km.KEEP, km.KEEP, 0xFF, 0xFF)
    unmasked = km.stencil_register(km.ALWAYS, km.ZERO, km.KEEP, km.KEEP, 0xFF, 0x00)
    zpass = km.stencil_register(km.ALWAYS, km.KEEP, km.KEEP, km.INCR_WRAP, 0xFF, 0x01)
    model = configured_model(km.depth_register(km.ALWAYS, 0, 1), keep, zpass)
    assert not model.write_intent(quad([0] * 8, face=0))
    assert model.write_intent(quad([0] * 8, face=1))
    model = configured_model(km.depth_register(km.ALWAYS, 0, 1), unmasked, keep)
    assert not model.write_intent(quad([0] * 8, face=0))
    # stencil operations count only while stencil is enabled
    model = configured_model(km.depth_register(km.ALWAYS, 0, 0), zpass, zpass)
    assert not model.write_intent(quad([0] * 8))


def test_registers():
    registers = km.Registers()
    assert registers.write(km.REG_SURF_BASE, 0xFFFFFFFF) == 0
    assert registers.read(km.REG_SURF_BASE) == (0xFFFFFFC0, 0)
    assert registers.write(km.REG_SURF_BASE + 4, 0xFFFFFFFF) == 0
    assert registers.read(km.REG_SURF_BASE + 4) == (0xFF, 0)
    assert registers.surface_base(0) == 0xFF_FFFF_FFC0
    assert registers.write(km.REG_TEST_BASE + 0x34, 0xFFFFFFFF) == 0
    assert registers.read(km.REG_TEST_BASE + 0x34) == (0x0FFFFFFF, 0)
    assert registers.read(0x10C) == (0, 1)
    assert registers.write(0x240, 1) == 1
    assert registers.read(0x101) == (0, 1)
    assert registers.write(km.REG_ID, 0) == 0
    assert registers.read(km.REG_ID) == (0x4B5A0100, 0)
    registers.reset()
    assert registers.read(km.REG_SURF_BASE) == (0, 0)


def test_initial_contents():
    # the function is fixed: the testbench repeats it
    assert km.mix32(0) == 0
    assert km.initial_line(0x1000) == km.initial_line(0x103F)
    assert km.initial_line(0x1000) != km.initial_line(0x1040)
    assert km.line_value([1] + [0] * 14 + [2]) == 1 | (2 << 480)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"{test.__name__}: ok", flush=True)
        except AssertionError:
            failed += 1
            line = sys.exc_info()[2].tb_next.tb_lineno if sys.exc_info()[2].tb_next else 0
            print(f"{test.__name__}: FAILED at line {line}", flush=True)
    print(f"{len(tests) - failed} of {len(tests)} model checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

"""Hand-worked checks of the reference model (python3 -m pytest tests/test_model.py)."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))
import lcs_model as model  # noqa: E402

Entry = model.Entry
GOOD = Entry(base=0x1000, stride=256, enable=1, format=0, alpha=255, z=0, x=0, y=0, width=64, height=8)


def entry(**changes):
    return Entry(**{**GOOD.__dict__, **changes})


def list_words(entries, base):
    return [(0, base + 32 * i + 4 * k, word)
            for i, e in enumerate(entries) for k, word in enumerate(model.entry_words(e))]


def directives(entries, extra="", frames=6, base=0x10000):
    words = "\n".join(f"word {f} {a:010x} {v:08x}" for f, a, v in list_words(entries, base))
    return (f"raster 64 8 80 4\ndisp 64 8\ncutoff 1\nlist_base {base:010x}\nframes {frames}\n"
            f"latency 10 200\n{words}\n{extra}\n")


def four(*entries):
    return list(entries) + [entry(enable=0)] * (4 - len(entries))


# Alpha and RGB565

def test_alpha_examples():
    assert model.scale_alpha(255, 255) == 255
    assert model.scale_alpha(255, 0) == 0
    assert model.scale_alpha(128, 128) == 64       # 64.25
    assert model.scale_alpha(200, 100) == 78       # 78.43
    assert model.scale_alpha(1, 128) == 1          # 0.502
    assert model.scale_alpha(1, 127) == 0          # 0.498
    assert model.scale_alpha(51, 5) == 1           # exactly 1


def test_alpha_is_rounded_product():
    for alpha in range(256):
        for plane in range(256):
            assert model.scale_alpha(alpha, plane) == (2 * alpha * plane + 255) // 510


def test_argb_keeps_colour():
    assert model.argb8888_pixel(0x80123456, 128) == 0x40123456


def test_rgb565_expansion():
    assert model.rgb565_pixel(0xF800, 255) == 0xFFFF0000
    assert model.rgb565_pixel(0x07E0, 255) == 0xFF00FF00
    assert model.rgb565_pixel(0x001F, 255) == 0xFF0000FF
    assert model.rgb565_pixel(0x8410, 9) == 0x09848284
    assert model.rgb565_pixel(0x0000, 200) == 0xC8000000


def test_rgb565_halfword_order():
    memory = {0x2000: 0x001FF800}
    layer = entry(base=0x2000, format=1, stride=128, alpha=255)
    assert model.layer_pixel(layer, 0, 0, memory.get) == (1 << 32) | 0xFFFF0000
    assert model.layer_pixel(layer, 0, 1, memory.get) == (1 << 32) | 0xFF0000FF
    assert model.layer_pixel(layer, 0, 64, memory.get) == 0


def test_mem_word():
    assert model.mem_word(0) == 12345
    assert model.mem_word(4) == (4 * 2654435761 + 12345) % 2 ** 32
    assert model.mem_word(0x01_0000_0000) == 40503 + 12345


# Range check, one rule at a time

def failing(*entries):
    return model.range_check(four(*entries), 64, 8)[1]


def test_good_entry_passes():
    pipes, bits = model.range_check(four(GOOD), 64, 8)
    assert bits == 0 and pipes[0] == GOOD


def test_zero_size():
    assert failing(entry(width=0)) == 1
    assert failing(entry(height=0)) == 1


def test_outside_display():
    assert failing(entry(x=1)) == 1
    assert failing(entry(y=1)) == 1
    assert failing(entry(x=63, width=1)) == 0


def test_alignment():
    assert failing(entry(base=0x1008)) == 1
    assert failing(entry(stride=264)) == 1


def test_stride_too_small():
    assert failing(entry(stride=240)) == 1
    assert failing(entry(format=1, stride=128)) == 0
    assert failing(entry(format=1, stride=112)) == 1


def test_z_too_large():
    assert failing(entry(z=4)) == 1
    assert failing(entry(z=3)) == 0


def test_duplicate_z():
    assert failing(entry(z=1), entry(z=1), entry(z=2)) == 0b011
    # A disabled entry, or one that fails another rule, does not make a duplicate.
    assert failing(entry(z=1), entry(z=1, enable=0)) == 0
    assert failing(entry(z=1), entry(z=1, width=0)) == 0b010


def test_pipe_by_z():
    pipes, bits = model.range_check(four(entry(z=3), entry(z=0, alpha=7)), 64, 8)
    assert bits == 0
    assert pipes[3].z == 3 and pipes[0].alpha == 7 and pipes[1] is None and pipes[2] is None


def test_list_base_low_bits_ignored():
    memory = dict((a, v) for _, a, v in list_words(four(entry(alpha=9)), 0x2300))
    entries = model.read_list(lambda a: memory.get(a, 0), 0x23C0)
    assert entries[0].alpha == 9


# Commit schedule

def run(text):
    case = model.parse_case(text)
    return case, model.evaluate(case)


def test_schedule_rules():
    case = model.parse_case("raster 64 8 80 4\n")
    assert model.shown_frame(-1) == 1 and model.shown_frame(3) == 5
    assert model.first_composed_frame(case, case.position(2, 5, 0)) == 3
    assert model.first_composed_frame(case, case.position(2, 9, 0)) == 4


def test_commit_schedule():
    # A list read in frame f shows from frame f+2; the first list shows from frame 1.
    change = "\n".join(f"word 2 {a:010x} {v:08x}" for _, a, v in list_words(four(entry(alpha=17)), 0x10000))
    case, result = run(directives(four(GOOD), change))
    assert result.expects == {0: -1, 1: 0, 2: 0, 3: 0, 4: 1, 5: 1}
    assert result.content_lists[1][0].alpha == 17
    assert (result.error_mask, result.error_value) == (0x070F0F0F, 0)


def test_failed_list_read():
    # The read of frame 2 fails: frame 4 keeps the old list, LATE_LIST and LIST_READ are set.
    change = "\n".join(f"word 2 {a:010x} {v:08x}" for _, a, v in list_words(four(entry(alpha=17)), 0x10000))
    case, result = run(directives(four(GOOD), change + "\nslverr 2"))
    assert result.expects == {0: -1, 1: 0, 2: 0, 3: 0, 4: 0, 5: 1}
    assert result.error_value == (1 << model.LIST_READ_BIT) | (1 << model.LATE_LIST_BIT)


def test_range_bits_of_last_list():
    case, result = run(directives(four(GOOD, entry(z=1, width=0), entry(z=5))))
    assert result.error_value == 0b110
    assert result.content_lists[0][1] is None


def test_pix_reset_mid_line():
    case, result = run(directives(four(GOOD), "reset pix 2 3 40 6"))
    assert result.expects == {0: -1, 1: 0, 2: -2, 3: 0, 4: 0, 5: 0}


def test_pix_reset_in_blank():
    case, result = run(directives(four(GOOD), "reset pix 2 8 60 6"))
    assert result.expects == {0: -1, 1: 0, 2: 0, 3: -1, 4: 0, 5: 0}


def test_mem_reset_rereads_list():
    change = "\n".join(f"word 2 {a:010x} {v:08x}" for _, a, v in list_words(four(entry(alpha=17)), 0x10000))
    case, result = run(directives(four(GOOD), change + "\nreset mem 2 2 40 4"))
    assert result.expects == {0: -1, 1: 0, 2: -2, 3: 1, 4: 1, 5: 1}
    assert not result.error_mask & (0xF << 16)


def test_mem_reset_near_edge_may_defer():
    # The list read after the reset may or may not be ready at the edge, so
    # frame 3 is composed or has no transfers.
    case, result = run(directives(four(GOOD), "reset mem 2 7 44 4"))
    assert result.expects == {0: -1, 1: 0, 2: -2, 3: 0, 4: 0, 5: 0}
    assert result.deferred == {3}
    assert not result.error_mask & (1 << model.LATE_LIST_BIT)


def test_pix_release_near_edge():
    # Released 60 or 48 cycles before the edge of frame 3 the pixel side
    # certainly takes it; released 30 or 10 cycles before, frame 4 is composed
    # or uncovered as a whole. Frame 5 is exact either way.
    case = model.parse_case("raster 64 8 80 4\n")
    start = case.position(2, 8, 40)
    for before, deferred in ((60, set()), (48, set()), (30, {4}), (10, {4})):
        length = case.edge(3) - before - start
        _, result = run(directives(four(GOOD), f"reset pix 2 8 40 {length}", frames=7))
        assert result.expects == {0: -1, 1: 0, 2: 0, 3: -1, 4: 0, 5: 0, 6: 0}
        assert result.deferred == deferred


def test_pix_reset_in_a_slow_frame():
    # The slow bursts may still drain when the edge after frame 2 comes, so
    # frame 3 may be uncovered, and UNDERRUN and LINE_OVERRUN may be set.
    _, result = run(directives(four(GOOD), "slow 2 1000 1100\nreset pix 2 7 118 6", frames=6))
    assert result.expects == {0: -1, 1: 0, 2: -2, 3: 0, 4: 0, 5: 0}
    assert result.deferred == {3}
    assert not result.error_mask & (0xF0F << 8)


def test_sticky_errors_stay_set_through_a_pix_reset():
    # LINE_OVERRUN set by the stall cannot be cleared by the later reset.
    _, result = run(directives(four(GOOD), "overstall 2 3 100\nreset pix 3 8 60 6"))
    assert result.error_mask & result.error_value & (0xF << 8) == 0xF << 8


def test_deferred_expect_is_parsed_and_checked():
    text = directives(four(GOOD), "reset mem 2 7 44 4")
    case, result = run(text)
    assert model.check_case(case, result) == []
    given = model.parse_case(text + "expect 3 0 -1\n")
    assert given.expects[3] == 0 and given.deferred == {3}
    assert model.check_case(given, result) == []
    plain = model.parse_case(text + "expect 3 0\n")
    assert "may be uncovered" in model.check_case(plain, result)[0]


def alpha_change(frame, alpha):
    return "\n".join(f"word {frame} {a:010x} {v:08x}" for _, a, v in list_words(four(entry(alpha=alpha)), 0x10000))


def cfg_reset(at, length=4, extra=""):
    """A cfg reset AT cycles after the edge that ends frame 2, with list reads of 400 mem cycles."""
    text = directives(four(GOOD), alpha_change(2, 17) + f"\nlist_latency 400 400\nreset cfg 2 8 {at} {length}\n{extra}")
    return run(text)[1]


LATE = 1 << model.LATE_LIST_BIT
FAILED = 1 << model.LIST_READ_BIT


def test_cfg_reset_outside_a_list_read():
    _, result = run(directives(four(GOOD), alpha_change(2, 17) + "\nreset cfg 2 3 40 5"))
    assert result.expects == {0: -1, 1: 0, 2: 0, 3: 0, 4: 1, 5: 1}
    assert result.error_mask & LATE and not result.error_value & LATE


def test_cfg_reset_drops_the_list_read():
    # The read after the edge of frame 2 starts 4 to 23 cycles after it and ends 366 to 460 cycles after it. A
    # reset 154 cycles after the edge, released before the read ends or after it, drops the changed list with
    # no error, even one that returns SLVERR: the next edge finds no list, frame 4 keeps the old layers and
    # the read after that edge shows from frame 5.
    for length, extra in ((4, ""), (200, ""), (4, "slverr 2")):
        result = cfg_reset(154, length, extra)
        assert result.expects == {0: -1, 1: 0, 2: 0, 3: 0, 4: 0, 5: 1}
        assert result.error_mask & (LATE | FAILED) == LATE | FAILED
        assert result.error_value & (LATE | FAILED) == LATE
        assert result.error_mask & 0xF and not result.error_value & 0xF


def test_cfg_reset_near_the_start_or_end_of_a_list_read():
    # The list fetch sees the reset up to 4 cycles late. Just after the edge the read may start and be dropped
    # or start only once the registers are written again; near the end its shadow may have been written. Frame
    # 4 and LATE_LIST are open there, and exact again just outside.
    for at in (1, 6, 363, 459):
        result = cfg_reset(at)
        assert result.expects == {0: -1, 1: 0, 2: 0, 3: 0, 4: -2, 5: 1}
        assert not result.error_mask & LATE
    for at, shown, late in ((-10, 1, 0), (362, 0, LATE), (470, 1, 0)):
        result = cfg_reset(at)
        assert result.expects[4] == shown
        assert result.error_mask & LATE and result.error_value & LATE == late


def test_stop_and_restart():
    case, result = run(directives(four(GOOD), "stop 1 3 20\nrestart 3 5 0", frames=7))
    assert result.expects == {0: -1, 1: 0, 2: -1, 3: -1, 4: 0, 5: 0, 6: 0}


def test_stop_after_cutoff_waits_a_frame():
    case, result = run(directives(four(GOOD), "stop 1 10 20\nrestart 3 11 40", frames=7))
    assert result.expects == {0: -1, 1: 0, 2: 0, 3: -1, 4: -1, 5: 0, 6: 0}


def test_mem_reset_during_a_stop():
    # Stopped from the blank after frame 1; a mem_clk reset in active line 2 of frame 3 ends the stop and the
    # pixel side runs again with no layers. With stop_req dropped in the reset, the list read after the release
    # is taken at the edge that ends frame 3, so frame 4 is composed. With the request still high, the stop is
    # taken again in blank line 0 after frame 3 and the clock stays stopped until the restart in the blank
    # after frame 5, as if the reset had not come.
    dropped = run(directives(four(GOOD), "stop 1 8 20\nreset mem 3 2 10 4\nrestart 3 2 12", frames=9))[1]
    assert dropped.expects == {0: -1, 1: 0, 2: -1, 3: -1, 4: 0, 5: 0, 6: 0, 7: 0, 8: 0}
    held = run(directives(four(GOOD), "stop 1 8 20\nreset mem 3 2 10 4\nrestart 5 11 40", frames=9))[1]
    assert held.expects == {0: -1, 1: 0, 2: -1, 3: -1, 4: -1, 5: -1, 6: -1, 7: 0, 8: 0}


def test_held_stop_request_released_near_an_edge_is_refused():
    # The model does not follow a held request whose reset ends in the blank or so close to an edge that the
    # pixel side may or may not run again before the stop window opens.
    text = directives(four(GOOD), "stop 1 8 20\nreset mem 3 7 100 4\nrestart 5 11 40", frames=9)
    try:
        run(text)
    except AssertionError as error:
        assert "held through a mem_clk reset" in str(error)
    else:
        raise AssertionError("a held request released near an edge was accepted")


def test_overstall():
    case, result = run(directives(four(GOOD), "stall_all\noverstall 2 3 100"))
    assert result.expects == {0: -1, 1: 0, 2: -2, 3: 0, 4: 0, 5: 0}
    assert result.error_value & (0xF << 8) == 0xF << 8
    assert not result.error_mask & (0xF << 16)


def test_overstall_with_no_other_stall_checks_the_later_lines():
    text = directives(four(GOOD), "overstall 2 3 100")
    case, result = run(text)
    assert result.expects == {0: -1, 1: 0, 2: 0, 3: 0, 4: 0, 5: 0}
    assert result.skips == {(2, 3), (2, 4)}
    assert result.error_value & (0xF << 8) == 0xF << 8
    assert "skip lines" in model.check_case(case, result)[0]
    assert model.check_case(model.parse_case(text + "skip 2 3\nskip 2 4\n"), result) == []


def test_slow_frame():
    # Window 4 of the 64 x 8 layer is issued in line 0 at the earliest and
    # arrives 1,776 cycles later, after its line and after the frame edge. The
    # blank of 576 cycles cannot hold the recovery, so frame 3 is open too.
    case, result = run(directives(four(GOOD), "slow 2 2000 2100", frames=6))
    assert result.expects == {0: -1, 1: 0, 2: -2, 3: -2, 4: 0, 5: 0}
    assert not result.error_mask & (0xF0F << 8)


def test_slow_frame_with_a_long_blank():
    text = directives(four(GOOD), "slow 2 2000 2100", frames=6).replace("raster 64 8 80 4", "raster 64 8 80 20")
    case, result = run(text)
    assert result.expects == {0: -1, 1: 0, 2: -2, 3: 0, 4: 0, 5: 0}
    assert result.error_mask & result.error_value & (1 << 16)
    assert result.error_mask & (0xE << 16) and not result.error_value & (0xE << 16)


def test_read_address_stall():
    # No address from line 2 of frame 2 for 3,460 mem cycles (3,073 pix cycles), to the blank of frame 3: the
    # edge of frame 3 finds no list, frames 2 to 4 are open and frame 5 is exact again.
    _, result = run(directives(four(GOOD), "arstall 2 2 0 3460", frames=8))
    assert result.expects == {0: -1, 1: 0, 2: -2, 3: -2, 4: -2, 5: 0, 6: 0, 7: 0}
    late = 1 << model.LATE_LIST_BIT
    assert result.error_mask & late and result.error_value & late
    assert not result.error_mask & (0xF0F << 8)


def test_list_read_after_a_stall_reads_the_memory_of_its_frame():
    change = "\n".join(f"word 3 {a:010x} {v:08x}" for _, a, v in list_words(four(entry(alpha=17)), 0x10000))
    _, result = run(directives(four(GOOD), change + "\narstall 2 2 0 3460", frames=8))
    assert result.expects[5] == 1 and result.content_lists[1][0].alpha == 17


def test_late_enable_and_failed_last_beat():
    # CTRL is written 10 cycles before the first edge, so that edge finds no list and frame 1 is uncovered.
    # ERROR is cleared in frame 1; the read of frame 3 fails, the edge of frame 4 finds no list again.
    changes = "\n".join(f"word {f} {a:010x} {v:08x}" for f in range(1, 7)
                        for _, a, v in list_words(four(entry(alpha=10 * f)), 0x10000))
    text = directives(four(GOOD), changes + "\nlist_latency 12 12\nenable 0 7 134\nclear 1 3 0\nslverr 3 last",
                      frames=8)
    case, result = run(text)
    assert case.slverr_last == {3} and case.list_latency == (12, 12)
    assert result.expects == {0: -1, 1: -1, 2: 0, 3: 1, 4: 2, 5: 2, 6: 3, 7: 4}
    assert result.content_lists[3][0].alpha == 40
    both = (1 << model.LIST_READ_BIT) | (1 << model.LATE_LIST_BIT)
    assert result.error_mask & both == both and result.error_value & both == both


def test_clear_drops_earlier_errors():
    _, result = run(directives(four(GOOD), "slverr 1\nclear 4 2 0", frames=6))
    assert result.error_mask & (0x3 << 24) == 0x3 << 24 and not result.error_value


def test_reads_that_outrun_the_ring():
    # Lines of 24 cycles and a blank of 48 cannot cover reads of up to 200 mem cycles.
    text = directives(four(entry(width=16)), frames=20).replace("raster 64 8 80 4", "raster 16 8 8 2")
    case, result = run(text.replace("disp 64 8", "disp 16 8"))
    assert model.latency_bound(case)
    assert not model.latency_bound(model.parse_case(directives(four(GOOD))))
    assert result.expects[0] == -1 and all(result.expects[f] == -2 for f in range(1, 20))
    assert not result.error_mask & (0xF0F << 8)


def test_pause_stretch_and_watch_do_not_change_the_outcome():
    plain = run(directives(four(GOOD)))[1]
    case, timed = run(directives(four(GOOD), "pause 2 8 1 2000\nstretch 3 2 10 60 40\nwatch 3 2 11"))
    assert case.pauses == [(2, 8, 1, 2000)] and case.stretches == [(3, 2, 10, 60, 40)] and case.watches == [(3, 2, 11)]
    assert timed.expects == plain.expects


# The model's own check must reject a wrong expectation

def test_wrong_expect_is_rejected():
    text = directives(four(GOOD))
    case, result = run(text)
    assert model.check_case(case, result) == []
    wrong = model.parse_case(text + "expect 2 -1\nerror 070f0f0f 00000001\n")
    problems = model.check_case(wrong, result)
    assert len(problems) == 2
    assert "frame 2" in problems[0] and "error" in problems[1]


def test_wrong_hex_is_rejected():
    case, result = run(directives(four(GOOD)))
    good = model.expect_hex(result)
    assert model.check_case(case, result, good) == []
    bad = list(good)
    bad[5] = f"{int(bad[5], 16) ^ 1:09x}"
    assert model.check_case(case, result, bad) == [f"hex word 5: {bad[5]}, model gives {good[5]}"]
    assert model.check_case(case, result, good[:-1])


def test_bad_directive_is_rejected():
    for text in ("bogus 1\n", "slverr 0\n", "reset pix+disp 1 1 1 4\n", "expect 3 0 -2\n", "expect 3 -1 -1\n"):
        try:
            model.parse_case(text)
        except ValueError:
            continue
        raise AssertionError(f"accepted {text!r}")


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"PASS {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name}: {error}")
    sys.exit(1 if failures else 0)

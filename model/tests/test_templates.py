from lipari.slice import search_order, template_window

# Windows for N_TEMPLATES = 8, layers 0 to 5, as tabulated in the specification
TABLE = {
    0: ["-2..2", "-1..1", "-1..1", "-1..1", "-2..2", "-2..2"],
    1: ["-4..0", "-2..0", "-1..1", "0..2", "0..4", "1..5"],
    2: ["-3..3", "-2..2", "-1..1", "-2..2", "-3..3", "-4..4"],
    3: ["-5..1", "-3..1", "-1..1", "-1..3", "-1..5", "-1..5"],
    4: ["-4..4", "-2..2", "-1..1", "-2..2", "-4..4", "-5..5"],
    5: ["-5..2", "-3..1", "-1..1", "-1..3", "-2..5", "-2..5"],
    6: ["-5..5", "-3..3", "-1..1", "-3..3", "-5..5", "-5..5"],
    7: ["-5..3", "-4..2", "-1..1", "-2..4", "-3..5", "-2..5"],
}


def test_window_table_for_eight_templates():
    for template, row in TABLE.items():
        for layer, text in enumerate(row):
            low, high = (int(value) for value in text.split(".."))
            assert template_window(template, layer)[:2] == (low, high), (template, layer)


def test_centres():
    for template in range(8):
        for layer in range(6):
            centre = template_window(template, layer)[2]
            assert centre == (layer - 2 if template % 2 else 0)


def test_search_order_prefers_the_lower_offset_on_a_tie():
    assert search_order(0, 0) == (0, -1, 1, -2, 2)
    assert search_order(1, 5) == (3, 2, 4, 1, 5)

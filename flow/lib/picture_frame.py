# ============================================================================
# picture_frame.py : frame, legend grid and text of the layout pictures
# ============================================================================

from types import SimpleNamespace

import klayout.db as db


def frame_layout(die, width_pixels, legend_rows, dbu):
    """Picture geometry around the die: margins, pixel size, legend rows
    below the die and the title above it, in database units."""
    die_width = die[2] - die[0]
    margin = die_width // 40
    pixel = (die_width + 2 * margin) / width_pixels
    row = int(26 * pixel)
    legend_top = die[1] - margin
    legend_bottom = legend_top - legend_rows * row - margin // 2
    title_bottom = die[3] + margin // 2
    return SimpleNamespace(
        margin=margin,
        pixel=pixel,
        text_size=15 * pixel * dbu,
        row=row,
        column=(die_width + 2 * margin) // 3,
        legend_top=legend_top,
        title_bottom=title_bottom,
        frame=db.Box(die[0] - margin, legend_bottom, die[2] + margin, title_bottom + int(2 * row)),
    )


def draw_text(shapes, text, x, y, size, dbu, align="left"):
    glyphs = db.TextGenerator.default_generator().text(text.upper(), dbu, size)
    box = glyphs.bbox()
    if align == "center":
        x -= box.width() / 2
        y -= box.height() / 2
    shapes.insert(glyphs.moved(db.Vector(x - box.left, y - box.bottom)))

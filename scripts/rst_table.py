"""reStructuredText simple tables, shared by the scripts that write them
(compare_liberty.py, integration_table.py, integration_figures.py)."""


def simple_table(header, rows):
    """Lines of a simple table: ruler, header, ruler, rows, ruler.

    Each column is as wide as its widest cell, columns are two spaces
    apart, and trailing spaces are dropped.
    """
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule, *[line(row) for row in rows], rule]

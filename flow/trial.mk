# Metal-only ECO trial on a scratch layout

{
  "plusargs": [
    "+test=clear +cases=eco/cases",
    "+test=clear_cancel +cases=eco/cases"
  ],
  "data": [
    "eco/cases"
  ]
}
